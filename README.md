# Potenza-PSS

Potenza-PSS is the PSS searcher of a 5G NR handset modem, built in ASAP7 for a 1.125 GHz
clock. Eight lanes (four receive antennas on each of two carriers) correlate replayed samples
against the three NR PSS roots under 16 frequency hypotheses each, and a spine sums the four
antennas of each carrier and keeps the 16 strongest timing offsets of each. The lane is one
hardened partition (`pss_lane`, eight 128x64 SRAM banks) placed eight times around the spine of
the top level (`pss_top`). The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the plan's review in
[doc/design_review.rst](doc/design_review.rst).

![The routed top: lanes 0-3 above the spine, 4-7 mirrored below (run r25, release 1.0's design with STATUS busy set by the first beat)](runs/pictures/r25_pss_top_routed.png)

**Status: six designs, STATUS busy set by the first beat in every top, signed off again on the
working build (run r25); not released.** Every level gives SIGNOFF PASS with `--record`: the lane
(`pss_lane`) and the top (`pss_top`), the late change (`pss_lane_eco`, `pss_top_eco`), the
1.25 GHz grade (`pss_lane_fast`, `pss_top_fast`), revision B (`pss_lane_revb`, `pss_top_revb`),
revision B1 (`pss_lane_b1`, `pss_top_b1`) and revision C (`pss_lane_revc`, `pss_top_revc`), with
flat timing met in all eight placements and every own check passing (r25). The lanes are
unchanged. The pending list is empty. A clean `make signoff` of this tree has not been run.
Release 1.0 (runs r10 and r11), release 1.1 (runs r13 and r14), release 1.2 (runs r18 and r19)
and release 1.3 (run r21) are described at the end; their tops set STATUS busy at the launch.

**STATUS busy, run r25.** Node 0's STATUS busy is set when the first beat of a search is
accepted, as the specification says; the spine set it at the launch, so that a configuration
written once busy had read 1 could join a search whose first beat came late. The locked top
bench's run `midsearch` (task `first_beat_wait`) failed on the RTL of release 1.0, the late change
(also revision B's and the grade's), B1 and C, and passes on all of them with the mend
(runs/excerpts/r25_midsearch.txt). The ingress now keeps the launched flag and a second one,
started, from the first beat to the end of the drain; node 0 reads started as busy, pending falls
once both read 1, and the launched flag refuses a START until the drain ends, so a ring reset
alone between the launch and the first beat cannot let a second START in (`make busy-bench`: the project's run
`busyreset` passes on the four RTLs and fails on a mend that only moves busy). Release 1.0, the
late change, the grade and revision C were laid out again from their RTL. Revision B keeps its
released base layers (its base layout is rebuilt from `revb/base.patch` with the released DEF and
GDS checksums) and takes the mend from ten spares of the spine (`flow/busy_eco.tcl`; V1 to M7
only, `make revb-busy-masks`); B1 is made on that top, and now also pads its `ring_clk` inputs'
hold, which flat timing needed. The lane's floorplan check now fails outside the aspect band.

![Revision B's routed top with the ten spares that the mend of STATUS busy took framed in red, at the spine's west end (run r25, `make revb-busy-picture`)](runs/pictures/r25_pss_top_revb_busy.png)

**Revision C, runs r22 to r25: signed off at both levels; release 1.4 not yet recorded.** The
next all-layer revision after B1 (`REVISION=c`, signoff/pss_lane_revc.toml and
pss_top_revc.toml): B1's function and registers, VERSION values included, written as RTL with the
standard-cell power recovered at its causes and a muted lane stopped slot by slot (the
specification, section Revision C; c/rtl.patch on B1's sources). r22 took B1's power apart, the
plan was reviewed before the RTL (the design review, section Revision C), r23 tried the lane's
changes in scratch layouts, and r24 built and signed off both levels; r25 laid the top out
again with STATUS busy mended. The lane's standard cells fell from 9.137 to 8.007 mW on the
locked workload (limit 8.20 mW, aim 7.3 mW not reached), the spine's from 3.728 to 3.056 mW
(limit 3.73 mW, aim 3.54 mW reached; r24 3.107 mW) and the top from 203.7 to 195.9 mW (limit
197.4 mW). A muted lane draws 0.907 mW, 0.112 of an active one (at most a third),
where B1's muted lane drew 6.159 mW. Both levels give SIGNOFF PASS, flat timing is met in all
eight placements and every own check passes. Release 1.4, a clean `make signoff
SIGNOFF_RELEASE=1` of all twelve configurations, is still to be run.

![Revision C's lane, routed (run r24)](runs/pictures/r24_pss_lane_revc_routed.png)

**Revision B1, runs r20 and r21: signed off at both levels, release 1.3.** A metal-only
change on revision B for two-antenna operation (`REVISION=b1`, signoff/pss_lane_b1.toml and
pss_top_b1.toml): lane CONFIG bit 2 `mute`, offsets of best sum 0 kept out of the peak lists,
lane VERSION 0x0102 and node 0 VERSION 0x0101 (the specification and the interface
specification, sections Revision B1). `make b1-top` makes it on revision B's routed lane and top
from the spares alone: 31 a lane (two `ring_clk` and two `clk` flops, 27 gates) and 29 in the
spine, no cell added, moved, resized or removed, every taken flop on a scan chain of its clock;
on the mended revision B (r25) the spine's change also pads the hold of 33 `ring_clk` inputs,
62 spares in all.
Both levels give SIGNOFF PASS (`pss_lane_b1`, `pss_top_b1`, r20) with base layers, clock tree,
pins, pin order and outline frozen against revision B and equivalence against B1's synthesized
RTL; flat timing is met in all eight placements and every own check passes. Only V1 to M7 change
(`make b1-masks`, lowest metal M2). The lane's two `ring_clk` spare flops are now used, so a
later ring-side change in the lane needs a new base. The clean `make signoff` of release 1.3
(r21) made B1 again from the sources on its own revision B and passed both levels under the
release bars with every recorded figure equal.

![Revision B1's lane, routed signal metals M2 to M6 with the 31 spares that the change took framed in red (run r20, `make b1-pictures`)](runs/pictures/r20_pss_lane_b1_routed.png)

**Revision B, runs r15 to r17:** the next all-layer base of the 1.125 GHz design, built for a
metal-only change after tape-out (`REVISION=b`, signoff/pss_lane_revb.toml and
pss_top_revb.toml). It is the released function laid out from scratch on the released outlines
and pins, with spare cells on grids over both levels (the specification, section Spare cells)
and the hold repair taken to its causes (r15: hold buffers 61 in the lane and 262 in the spine,
against 638 and 3,910). Both levels give SIGNOFF PASS (`pss_lane_revb`, `pss_top_revb`, r16) with
flat timing met in all eight placements, every own check and the spare check pass, and a trial
metal-only change on copies of both levels kept base layers, clock tree, pins and outline (r17).
A clean `make signoff` of all four designs from a fresh clone of commit 44fa2d8 gave SIGNOFF
PASS at all eight configurations with every own check passing, in 241 minutes, and reproduced
every recorded figure and hand-off file (r18). On that build, `signoff run --release` gave
SIGNOFF PASS at all eight configurations (r19): release 1.2.

![Revision B's top: spare gates blue, clk spare flops green, ring_clk spare flops red (run r16, `make revb-spare-maps`)](runs/pictures/r16_pss_top_revb_spares.png)

**1.25 GHz grade (0.800 ns), run r12:** the released function built from scratch at 0.800 ns on
the released outlines and pins (`GRADE=fast`, signoff/pss_lane_fast.toml and pss_top_fast.toml).
Both levels give SIGNOFF PASS (`pss_lane_fast`, `pss_top_fast`) with flat timing met in all eight
placements, and every own check passes on the grade; r13 rebuilt it from a clean clone with the
same figures and files.

The RTL is frozen at commit fad4b12. A later RTL change names, in its commit, the report, review
finding or failing test that calls for it; the late change lives as patches in eco/ and is
applied to a copy of the sources.

| target | limit | measured | run (commit) | state |
|---|---|---|---|---|
| main clock, setup at SS with 5% OCV, 27 ps | slack >= 0 at 0.8888 ns | lane +35.1 ps, top +38.7 ps (sign-off); flat +31.6 ps | r25 (top laid out again with STATUS busy mended, 8042eea); lane as in r10 (3d9ac91) | met |
| hold at FF, 8 ps | slack >= 0 | lane +9.8 ps, top +9.5 ps; flat +9.1 ps, +20.0 ps across a lane boundary (u_lane5) | r25 | met |
| shift mode, 10 ns | slack >= 0 | flat setup +208.4 ps, hold +11.4 ps | r25 (`make check-flat-timing`) | met |
| cycles per offset | at most 8 | 6, measured by both benches | r10 | met |
| lane outline (goal) | die at most 10,550 um², about 1.5:1 at 54% starting utilization | 10,535 um², core 120.96 x 86.40 um, 1.40:1, 54.1% | r10 | met; aspect at the band's lower edge |
| top outline (goal) | die at most 108,700 um², about 2.5:1, channels at most 12 um | 108,640 um², 521.2 x 208.4 um, 2.50:1, channels 11.88 um | r10 | met |
| lane cells | about 22,000 (ceiling 44,000) | 17,290 synthesized (width 4), 19,222 routed | r10 | 21% under the estimate at the chosen width |
| spine cells | about 15,000 (ceiling 30,000) | 15,425 synthesized, 22,042 placed with repair and hold buffers | r25 | within the ceiling |
| SLVT share | at most 35% of cells | 0% in the lane, the spine and the whole | r10 (`make check-vt-share`) | met |
| scan | 8 chains a level, at most 1,000 flops | lane 648-649 and 80 (ring_clk); spine chains up to 690; every chain shifts in simulation | r25 (`make check-scan-shift`) | met |
| static IR drop | lane 0.5%, top 2.5% of the 3% | lane 0.344% (banks at Liberty plus 2 mW); top 1.61% with 25 mW a lane | lane r10, top r25 | met |
| power | top about 200 mW | lane 50.5 mW in its own run, 25.1 mW with banks at 2 mW; top 203.4 mW with 25 mW a lane | r10, r08; top r25 | as planned |
| layers | lane M1-M6, top M1-M7, M8-M9 power | as routed; the spine also carries M7 power stubs down to its rails | r10 | met |
| result path | lane to summing register within 4 cycles, equal | 3 cycles for all eight lanes | r25 (`make check-result-latency`) | met |
| DRC, LVS, routing | no marker | both levels: DRC and LVS pass, 0 router markers | lane r10, top r25 | met |
| gate-level simulation | workload on the final netlists | lane 8 of 8, top 16 of 16 | lane r10, top r25 | met |
| late change (ECO) | patched lane signs off at both levels; flat timing in all eight placements | ECO lane SIGNOFF PASS (322 cells added, 213 removed, none moved, 674 nets rerouted; setup +35.1 ps, hold +9.8 ps); ECO top SIGNOFF PASS; flat in all eight placements setup +31.2 ps, hold +9.1 ps, within 0.4 ps of the frozen design | ECO lane r10; ECO top and flat r25 | met |
| **1.25 GHz grade** | | | | |
| main clock, setup at SS | slack >= 0 at 0.800 ns | lane +22.8 ps, top +42.1 ps (sign-off); flat +20.5 ps | r25 (top laid out again); lane r12 (f57759b) | met |
| hold at FF | slack >= 0 | lane +9.8 ps, top +9.2 ps; flat +9.1 ps, +15.6 ps across a lane boundary (u_lane6) | r25 | met |
| shift mode, 10 ns | slack >= 0 | flat setup +214.3 ps, hold +10.2 ps | r25 (`make own-checks-fast`) | met |
| cycles per offset | at most 6 | 6, measured by both benches | r12 | met |
| outlines (goal) | the released ones | lane 10,535 um², core 120.96 x 86.40 um pinned, ports, pins and order kept (frozen check); top 108,640 um², the same, frozen check passes | r12 | met |
| utilization | 70% placed | lane starts at 54.68% (1.125 GHz: 54.11%) and places at 59.75% | r12 | met |
| cells | lane ceiling 44,000, spine 30,000 | lane 17,951 synthesized, 20,098 routed (715 hold buffers); spine 15,389 synthesized, 21,578 routed | lane r12, spine r25 | within the ceilings |
| threshold shares | SLVT at most 35% | lane 70.0% RVT, 22.5% LVT, 7.5% SLVT (r12); spine 11.2% SLVT; whole 7.9% SLVT | r25 (`make own-checks-fast`) | met |
| power and IR drop | lane 0.5%, top 2.5% | lane 56.0 mW in its own run (banks at Liberty plus 2.22 mW), 27.95 mW with banks at 2.22 mW; lane drop 0.381%; top 227.7 mW with 28 mW a lane, drop 1.81% | lane r12, top r25 | met |
| **Revision B (1.125 GHz)** | | | | |
| main clock, setup at SS | slack >= 0 at 0.8888 ns | lane +30.5 ps, top +28.8 ps with the mend of STATUS busy (r16: +28.7 ps); flat +25.7 ps | r16 (d64193d); top and flat r25 | met |
| hold at FF | slack >= 0 | lane +3.8 ps, top +6.6 ps (both on input ports); flat +7.6 ps, +8.3 ps across a lane boundary (u_lane1) | r16; equal in r25 | met |
| shift mode, 10 ns | slack >= 0 | flat setup +156.4 ps, hold +7.6 ps | r25 (`make own-checks-revb`) | met |
| cycles per offset | at most 6 (revision B's limit) | 6, measured by both benches | r16 | met |
| outlines, pins | release 1.0's | frozen check: ports, pins, pin order and outline unchanged at both levels; lane core 120.96 x 86.40 um pinned | r16 | met |
| utilization | 70% placed | lane 58.91% placed with its spares | r16 | met |
| spares | at least 2% of each level's cells; every kind within its bound | lane 542 (2.79%), farthest cell 23.2 um (bound 26); top 1,081 (4.77%), 26.4 um (bound 30); ring_clk flops 16.5 and 39.0 um (bounds 30, 44) | r16 (`make check-spares`) | met |
| hold buffers by class | the expected count of each class (r15) | lane 61 (scan 30, ports 31); spine 262 (crossing 2, collectors 0, scan 48, ring ports 34, sample and candidate ports 178) | r15 | met |
| clock | lane's largest insertion beside 1.0's 243.4 ps at SS | 242.0 ps, lane skew 17.5 ps; spine skew 57.7 ps (release 1.0's top 24.7 ps, r25) | r16 (`make check-clock-report`) | reported |
| cells | lane ceiling 44,000, spine 30,000 | lane 17,529 synthesized, 19,420 routed; spine 15,471 synthesized (the base; 15,425 with the mend), 22,680 routed | r16, r25 | within the ceilings |
| power and IR drop | lane 0.5%, top 2.5% | lane 50.5 mW in its own run, 25.1 mW with banks at 2 mW, drop 0.344%; top 203.7 mW with 25 mW a lane, drop 1.62% | r16; top r25 | met |
| metal-only change | base layers, clock tree, pins, outline kept | trial on copies of both levels: 0 changes, routing clean (not released) | r17 | shown |
| STATUS busy, metal-only | base layers, clock tree, ports, pins, pin order, outline kept against the released base | 10 spares of the spine (3 flops, 7 gates), 23 nets rerouted, no hold buffer; frozen check 0 changes (the base's DEF and GDS have the released checksums); paths through taken cells at least +444 ps setup at SS, +22.1 ps hold at FF; V1 to M7 only, lowest metal M2; top spares 1,071 left (4.72%) | r25 (`make revb-busy-report revb-busy-masks`, `make check-spares`) | met |
| DRC, LVS, routing | no marker | both levels: DRC and LVS pass, 0 router markers | r16; top r25 | met |
| **Revision B1 (metal-only on revision B)** | | | | |
| main clock, setup at SS | slack >= 0 at 0.8888 ns | lane +30.5 ps, top +27.9 ps on the mended revision B (sign-off; r20 +28.0); flat +16.5 ps (a `c_ready` path); thinnest path through a new cell: lane +40.1 ps (the mute into the delay line's newest tap), top +132.6 ps (the zero-metric test), in the layout tool | lane r20 (d95a160); top and flat r25 (a60f044) | met |
| hold at FF | slack >= 0 | lane +3.9 ps (on input ports), top +10.0 ps (r20 +7.1; the `ring_clk` inputs now padded); flat +8.0 ps, +8.0 ps across a lane boundary (u_lane1); through new cells at least +14.3 ps in the lane (a scan hop into a taken flop) and +32.3 ps at the top | lane r20; top and flat r25 | met |
| shift mode, 10 ns | slack >= 0 | flat setup +156.4 ps, hold +12.0 ps | r25 (`make own-checks-b1`) | met |
| metal-only change | nothing added, moved, resized or removed; base layers, clock tree, pins, pin order, outline kept | frozen check at both levels: 0 cells added, removed, resized or moved, 0 changes in base layers, clock tree, pins, pin order and outline; nets rerouted 80 (lane) and 158 (top, on the mended revision B) | lane r20, top r25 | met |
| masks | metal and via layers only | lane V1 to M6, top V1 to M7, chip V1 to M7; lowest metal M2; no base layer | r25 (`make b1-masks`) | met |
| spares | taken from revision B's; ties, clocks, do-not-touch and 2% share of what is left | lane 31 taken, 511 left (2.63%), `ring_clk` flops used up; top 62 taken (33 of them `ring_clk` input pads) beside the mend's 10, 1,009 left (4.45%) | lane r20, top r25 (`make check-spares-b1`) | met; the lane's ring-side budget is gone |
| scan | chains of at most 1,000 flops; taken flops on a chain of their clock | lane 4,623 flops in 8 chains (82 to 649), the 4 taken among them; top chains up to 690 flops; every chain shifts | r25 (`make check-scan-shift`) | met |
| cells | lane ceiling 44,000, spine 30,000 | lane 17,465 synthesized, 19,420 routed; spine 15,428 synthesized, 22,680 routed (as revision B) | lane r20, spine r25 | within the ceilings |
| benches | at most 12 runs and under 40 s a testbench | lane 11 runs in 1.4 s, top 12 runs in 12.8 s (Verilator); every new and changed run fails on revision B's RTL; mutants lane 29 of 30, top 28 of 30 | r20 (`make b1-bench b1-bench-revb`) | met |
| power and IR drop | lane 0.5%, top 2.5% | lane 50.5 mW in its own run, drop 0.344%; top 203.7 mW with 25 mW a lane, drop 1.62% (as revision B) | lane r20, top r25 | met |
| DRC, LVS, routing | no marker | both levels: DRC and LVS pass, 0 router markers | lane r20, top r25 | met |
| **Revision C (all-layer, power)** | | | | |
| lane standard cells | at most 8.20 mW on the locked workload at TT (aim 7.3) | 8.007 mW (B1 9.137 mW, 12.4% less) | r24 (53c8b6b) | met; aim not reached |
| spine standard cells | at most 3.73 mW (aim 5% below) | 3.056 mW (18.0% less; r24 3.107 mW) | r25 (top laid out again with STATUS busy mended, d1fe804) | met, aim reached |
| top power | at most 197.4 mW, lanes at their own figure + 16 mW | 195.9 mW, each lane at 24.1 mW | r25 | met |
| muted lane | at most a third of an active lane (own power run) | 0.907 mW against 8.073 mW, 0.112 (B1 6.159 against 9.233 mW); chip 167.0 mW with two antennas, 195.6 mW all active | r25 (`make check-power-mute`) | met |
| main clock, setup at SS | slack >= 0 at 0.8888 ns | lane +35.0 ps, top +31.7 ps (sign-off); flat +32.8 ps | lane r24, top and flat r25 | met |
| hold at FF | slack >= 0 | lane +5.6 ps, top +9.7 ps; flat +6.0 ps, +6.0 ps across a lane boundary (u_lane1) | lane r24, top and flat r25 | met, flat thinner than B |
| shift mode, 10 ns | slack >= 0 | flat setup +141.6 ps, hold +9.2 ps | r25 (`make own-checks-revc`) | met |
| clock | lane's largest insertion and skew at SS beside B's and 1.0's | lane 245.4 ps, skew 25.6 ps (B 242.0, 17.5; 1.0 243.4); spine skew 46.0 ps (B 57.7, 1.0 24.7) | r25 (`make check-clock-report`) | reported |
| outlines, pins | revision B's | frozen check: ports, pins, pin order and outline unchanged at both levels | r24, top r25 | met |
| spares | 2% of each level's cells; every kind within its bound; C's mix | lane 586 (3.11%), top 1,198 (5.19%); lane `ring_clk` flops 6, 11.8 um (bound 30) | lane r24, top r25 (`make check-spares`) | met |
| scan | 8 chains a level, at most 1,000 flops; gates' test enable on `scan_en` | lane 82 to 685 flops, spine chains up to 690; every chain shifts | r25 | met |
| benches and mutants | at most 12 runs, 40 s a bench | lane 12 runs in 1.54 s, top 12 in 18.0 s; sign-off mutants lane 29 of 30, top 29 of 30 (top r25); hand-made 16 of 16 killed | r24 (`make c-bench c-mutants`) | met |
| IR drop, layers, DRC, LVS | 0.5% and 2.5%; M1-M6 and M1-M7 | lane 0.191%, top 1.557%; DRC and LVS pass, 0 router markers | lane r24, top r25 | met |
| cells | lane ceiling 44,000, spine 30,000 | lane 16,947 synthesized, 18,817 placed; spine 15,197 and 23,069 | lane r24, spine r25 | within the ceilings |

Figures that depend on the banks' single typical Liberty view are estimates, as the sign-off
command notes. The run table and the record of each run are in [runs/](runs/runs.rst), with
short excerpts of the sign-off reports in runs/excerpts/ and the routed pictures in
runs/pictures/. The integration notes, with the hand-off views, budgets, pin order and the open
items that the chip inherits, are in [doc/integration.rst](doc/integration.rst).

### Open and listed

- Nothing is on the pending list (signoff/pending is empty).
- STATUS busy (r25): every level is signed off again on the working build, each once with
  `--record`; a clean `make signoff` of this tree (twelve configurations, with C about five hours)
  and the release bars have not been run, so no release holds the mend. Releases 1.0 to 1.3 set
  busy at the launch.
- STATUS busy: run `busyreset` (a ring reset alone between a launch and its first beat) is the
  project's own, on a patched copy of the locked top bench, and runs in the event simulator on RTL
  only; the metal-only netlist of revision B and B1 is held to the mended RTL by the sign-off's
  equivalence check and runs the locked benches' gate-level workload, not `midsearch`.
- STATUS busy in revision B: the crossing lists of `pss_top_revb` and `pss_top_b1` name the spare
  flops that the mend took (`spare_c1_flop0`, and `spare_c12_flop2` and `flop3` as its
  synchronizer); another choice of spares needs the lists changed. The mend took two of cluster
  12's `ring_clk` spare flops, so the farthest `ring_clk` register is now 53.7 um from a free one
  (bound 44), and B1's ring pads took the spine's free buffers and gates near the ring inputs
  (farthest cell from an OR2 147.1 um, from a BUFx2 101.0 um, bound 30); `make check-spares-b1`
  lists every kind.
- Revision B1 (r25): timed flat, the `ring_clk` reference of the port budgets moves with the
  chip's register population, by 10 to 11 ps between revision B and B1, so B1's change pads each
  `ring_clk` input under 18 ps of hold in the layout tool's view (33 spares); flat setup at SS is
  +16.5 ps on a `c_ready` path (revision B +25.7 ps), which the pads' rerouting moved.
- Revision C: release 1.4 (a clean `make signoff SIGNOFF_RELEASE=1` of all twelve
  configurations from a fresh clone) has not been run, and `make signoff`'s time with C and its
  two whole runs side by side is not yet measured.
- Revision C: the lane's aim of 7.3 mW is not reached (8.007 mW). Of the plan's items, C8 drew more
  than it saved and C7 cost power and 48 ps of clock insertion, so both were dropped (r23).
- Revision C: flat hold at FF is +6.0 ps, and +6.0 ps across u_lane1's boundary (r25), against
  revision B's +7.6 and +8.3 ps; it needs constraints/revc_top_hold.sdc, with which the top
  carries 2,742 hold buffers (revision B 262). The top's global route ended 625 tracks over the
  adjusted capacity (revision B 640), with no edge short, and routed clean (r25).
- Revision C: each bank's clock gate is fed from the root of the lane's tree, so the banks lead the
  registers by only a few ps and their inputs take hold buffers (163 in the lane, B 61); the
  banks' own power saving rests on their Liberty view and is an estimate; the bank gates' enables
  cannot be observed by a test pattern.
- Revision C: the sign-off's lane mutant 104 (the delay line shifting for a muted slot) survives
  its bench, which sees only ports; it changes power alone, and the lane check in the project's own
  runs kills the same change (hand-made `delay_gate_muted`).
- Revision B1: the lane's two `ring_clk` spare flops are used, so a later change on the lane's
  ring side needs a new base. The nearest spares of several kinds went to the change: the lane's
  farthest cell from an AO32 is now 60.1 um (bound 26) and the spine's from an AND3 92.4 um
  (bound 30); `make check-spares-b1` reports every kind's budget (r20).
- Revision B1: three spare ties also hold low the unused inputs of taken AO21, AO22 and AO32
  gates, and one holds the lane's VERSION bit 0 read term low; the B1 spare check lists them.
- Revision B1: B1's changed and new runs, run on revision B's RTL with revision B's VERSION
  values by plusarg (`make c-bench-revb`), each fail at their own mute or zero-metric check; four
  of B1's changed runs changed only in their VERSION values and pass there (r24).
- Revision B1: the ten hand-made mutants of B1's logic are now patches (c/mutants/b1/); the two
  that survived B1's benches (`mute_hold_q` or `mute_pend_q` loading in every cycle) are killed by
  C's lane run `cfgpair` on B1's RTL (`make c-mutants`).
- Revision B: the sign-off's hold is thinner than release 1.0's (lane +3.8 ps, top +6.6 ps, both
  on input ports with a minimum input delay of 0), since the repair no longer pads ends that
  meet its margin; flat timing across the lane boundary is as before (r16).
- Revision B: the top's global route ended 640 tracks over the adjusted capacity (release 1.0 in r10: 294),
  every edge with free tracks, and detailed routing was clean; the spine's clock skew is 57.7 ps
  at SS against release 1.0's 24.7 ps (r16, r25).
- Revision B: the hold buffers left are on port paths (input budgets give 0 ps of hold) and on
  scan hops between different clock gates, which a chain must have (r15).
- 1.25 GHz grade: flat setup is +8.4 ps at SS and hold +7.2 ps at FF, thinner than 1.0's; the
  thinnest lane crossing is u_lane5's hold at FF, +11.6 ps (r12).
- 1.25 GHz grade: the lane's power run takes the bench's workload at 0.8 ns by plusarg; the
  other bench runs and the gate-level workload check run at the bench's default 0.8888 ns, which
  is without delays and does not change their result.
- 1.25 GHz grade: the fast top's global route ended 1,476 tracks over the adjusted capacity
  (every edge with free tracks; r12 2,003), and detailed routing finished with no violation
  (r25).
- The layout tool's timer, with `scan_en` held by case analysis, reads some paths of the lane
  180 ps slower than the sign-off and the open timer do (r12): the flat check runs in the open
  timer, and the class report of r12 on the flow's constraints.
- Surviving mutants, each analysed in the records of runs r07 and r10 (B1's runs number the same
  ones top 3, 21, 96 and 106 and lane 31 and 92, r20): top 2, 21, 96 and 106, lane 92
  (frozen) and 30 (ECO lane; the fast lane, on the same RTL, leaves the same survivor, and the
  fast top the top's four, r13). None changes a port under the inputs that the specification allows,
  or none is reachable from the top.
- After the ECO no shifted partial can saturate: the largest partial is about +-1,014, so shift 1
  gives at most +-507. The saturation branches at shifts 1 to 3 are unreachable, and the ECO's
  saturation runs test both ends at shift 0 and values that come back inside the range at 1 to 3.
- The locked bank power (2 mW) is added by the sign-off command to each bank's Liberty power
  (3.2 mW), so the lane's power and drop count 5.2 mW a bank where the specification counts 2 mW;
  the lane's drop passes with the larger figure (run r08). The grade's limit adds 2.22 mW the
  same way (r12).
- The lane bench still writes its reset, scan and (in one unchecked phase) ring inputs from its
  test class, which the sign-off simulator does not follow through a gate (run r08). Safe while
  each feeds its first register directly, as today.
- The banks have no layout: every GDS leaves the 64 SRAM cells empty. The timing models leave
  out exceptions with `-through` or `-to` (the `clk`/`ring_clk` bounds).
- The lane's aspect is 1.400, at the band's lower edge, which the floorplan check now holds to 1.4
  to 1.6 (before r25 it only noted an aspect outside the band); the spine is 34 um tall, not the
  planned 44 um; release 1.0's top, laid out again in r25, ended global route 2,462 tracks over
  the adjusted capacity (r10: 294), with no edge short, and routed clean, with 3,007 hold buffers
  (r10: 3,910); the grade's top 1,476 tracks (r12: 2,003).

## Building

The project needs the machine's design tools and its sign-off command `signoff`; which tool
runs each step, and their versions, are in [tools/README.rst](tools/README.rst). `build/` may be
a link to a cache folder; every stage reruns when the content of its inputs changes.

    make signoff                         # everything below, from the sources, with a summary
    make signoff SIGNOFF_RELEASE=1       # the same with the release bars in every whole run
    make ci-flow                         # lane: synthesis to global placement, floorplan check
    make finish views gds                # lane: clock tree, routing, fill, views, GDS
    make LEVEL=pss_top top-layout        # top: synthesis to GDS on the lane's views
    make own-checks                      # the project's own checks (checks/README.rst)
    make eco-top                         # the late change: ECO lane on the frozen lane, assembly
    make handoff                         # views of both levels, every variant (doc/integration.rst)
    make fast-lane fast-top              # the 1.25 GHz grade (GRADE=fast) to GDS, both levels
    make own-checks-fast                 # the own checks on the 1.25 GHz grade
    make revb-lane revb-top              # revision B (REVISION=b) to GDS, both levels, the top as its
                                         # released base (revb/base.patch) with the mend of STATUS busy
    make own-checks-revb                 # the own checks and the spare check on revision B
    make revb-trial                      # a trial metal-only change on copies of revision B (r17;
                                         # runs as built at commit 646ef8d, see below)
    make revb-busy-report revb-busy-masks revb-busy-picture  # revision B's mend of STATUS busy
    make busy-bench                      # run busyreset on four RTLs and on a mend that only moves busy
    make b1-top                          # revision B1 (REVISION=b1): the change on revision B's layouts
    make b1-report b1-pictures b1-masks  # B1's paths through new cells, pictures, changed layers
    make b1-bench b1-bench-revb          # B1's benches, and its new runs against revision B's RTL
    make own-checks-b1                   # the own checks and the spare check on B1
    make revc-lane revc-top              # revision C (REVISION=c) to GDS, both levels
    make own-checks-revc                 # the own checks, the spare check and the muted lane's power on C
    make c-bench c-bench-b1 c-bench-revb # C's benches with the lane check, its new run on B1, B1's runs on B
    make c-mutants                       # the hand-made mutants of B1 and C (c/mutants/README.rst)
    make hold-classes                    # hold buffers of a routed level by class (BUILD=...)
    signoff run signoff/pss_lane.toml    # whole sign-off of a level (pss_top after pss_lane)

`make revb-trial` is outside `make signoff` and CI. It was made for revision B before the mend of
STATUS busy and runs as built at commit 646ef8d; it does not read the list of spares that the mend
took from revision B's top, so on today's top it may take one of them, and it has not been run
there.

`make signoff` builds both levels to GDS, runs the sign-off command whole on each (DRC and
mutants included) and the own checks, then builds the ECO lane and assembly, runs the ECO's
benches on the patched RTL and against the frozen one and run `busyreset` (`make busy-bench`),
signs off `pss_lane_eco` and `pss_top_eco` whole with flat timing of the ECO in all eight placements, and builds the hand-off
views. It then builds the 1.25 GHz grade from scratch, signs off `pss_lane_fast` and
`pss_top_fast` whole and runs the grade's own checks, does the same for revision B
(`pss_lane_revb`, `pss_top_revb`, its own checks and the spare check; the top laid out as its
released base and given the mend of STATUS busy from its spares, with that change's report, masks
and picture), makes revision B1 on
revision B's layouts with its reports, pictures, mask list and benches, signs off `pss_lane_b1`
and `pss_top_b1` whole beside B1's own checks, builds revision C from scratch with its benches
and hand-made mutants, signs off `pss_lane_revc` and `pss_top_revc` whole and runs C's own checks,
and writes the hand-off views of all six variants. Each lane's whole run goes beside a top's, two
at a time. It writes build/signoff/summary.txt and fails unless every level gives SIGNOFF PASS and
every own check passes. Its whole runs write their figures to runs/signoff.csv (`--record`);
with `SIGNOFF_RELEASE=1` they run under the release bars instead (`--release`: an open item
fails, and each run's figures are compared with runs/signoff.csv rather than written), so that
one clean run is also the release runs of all twelve configurations. A clean run of the whole target without revision B took 186 minutes on 15 cores (r13,
commit bdc2116, `SIGNOFF_JOBS=10 THREADS=4`): 121 for release 1.0's part and 65 for the grade.
The six whole sign-off runs, one at a time, are 180 of those minutes. With revision B a clean
run took 241 minutes (r18, commit 44fa2d8). With revision B1, under the release bars, a clean run
took 259 minutes (r21, commit ce9ab5b, `SIGNOFF_JOBS=10 THREADS=4 SIGNOFF_RELEASE=1`), within
the specification's aim of about 5 hours: B1's layout and benches run beside revision B's top
sign-off, and its two whole runs took 7 and 40 minutes. With revision C, whose whole runs took
15 and 43 minutes on the working build (r24), a clean run has not yet been timed.

The test command, which CI runs, is

    make ci

It checks the replica table and the reference model, builds the documents, runs both benches
with coverage and the mutation check through `signoff run --only`, takes the lane through global
placement with its floorplan and scan check, proves that netlist equal to the RTL, runs the early
sign-off of each level, and runs the ECO's benches on the patched RTL and against the frozen
one. It also checks that the grade's generated constraints are current and takes the fast lane
through placement with its early sign-off, and revision B's lane through placement with its
early sign-off and the spare check on its placed database, and revision B1's new bench runs in
the compiled simulator on B1's RTL and against revision B's, with B1's model, and revision C's
lane through placement with its early sign-off and spare check and C's new bench run on C's and
B1's RTL, the lane's floorplan check on a bad input (`make bad-check-floorplan`) and run
`busyreset` on four RTLs and on a mend that only moves busy (`make busy-bench`). CI (.ci/run, with
an empty HOME, in a fresh clone) passed at commit ca9c395, B1's steps included, in 1,088 s
(18 minutes), against 1,456 s at release 1.2's commit d40433a without them. B1's steps take 45 s
(its four bench builds side by side). The two levels' bench and mutant runs go side by side with
8 jobs each (the top's mutants 462 s, from 627 s alone with 4), the late change's benches build
both levels side by side, and the model's self-check runs in the event simulator; no check was
dropped. At ea89a94, before the levels ran side by side, CI took 1,390 s. At release 1.3's commit
17a0688 CI passed in a fresh clone with an empty HOME in 1,026 s (17 minutes). With revision C's
lane through placement, its early sign-off and spare check and C's new bench runs, CI passed at
commit 48d6b70 in a fresh clone with an empty HOME in 1,132 s (19 minutes), and at 876a012, with
the extended `cfgpair`, in 1,148 s. With the floorplan check's bad input and `make busy-bench`,
CI passed at commit 410f213 (run r25's record) in a fresh clone with an empty HOME in 885 s
(15 minutes).

## Release 1.0

Release 1.0 is the commit that records run r11. It holds the frozen design (RTL frozen at
fad4b12), the late change as patches in eco/ with its scripted layout stage (flow/eco*.tcl), the
sign-off configurations of both levels in both variants, and the flow, constraints, benches and
own checks that rebuild them. `make signoff` builds and signs it off from a clean clone (r10,
commit 3d9ac91), and `make handoff` writes the hand-off views of both levels, frozen and ECO,
with the assembled chip GDS ([doc/integration.rst](doc/integration.rst)).

- Release runs (`signoff run --release`, r11): pss_lane SIGNOFF PASS, pss_lane_eco SIGNOFF
  PASS, pss_top SIGNOFF PASS, pss_top_eco SIGNOFF PASS; nothing open.
- The ECO: 432 hold-register inputs changed behind `part_shift`; 322 cells added (3 on spares, 81
  from repair), 213 removed, none resized or moved, 674 nets rerouted; lane setup +35.1 ps and
  hold +9.8 ps as before; flat timing in all eight placements within 0.3 ps of the frozen
  design; the six new bench runs pass on the patched RTL and fail on the frozen one.
- Open: nothing on the pending list. The items listed under "Open and listed" above go with the
  release.

## Release 1.1

Release 1.1 is the commit that records runs r13 and r14. It adds the 1.25 GHz grade: the released
function (the frozen RTL with the late change) built from scratch and closed at 0.800 ns on the
released outlines, pins and pin order, so that the chip's floorplan takes either grade unchanged
(signoff/pss_lane_fast.toml, pss_top_fast.toml; `GRADE=fast`; the plan and first build in r12).
Release 1.0's design is unchanged and keeps signing off.

- Clean build (r13): `make signoff` in a fresh clone of commit bdc2116 with an empty build folder
  gives SIGNOFF PASS at all six configurations, every own check of both grades passes, and it
  took 186 minutes. The 1.0 hand-off files have r10's checksums, GDS aside, which r10 wrote with a
  time stamp; GDS is now written without one, and two builds gave the same GDS bytes.
- Release runs (`signoff run --release`, r14, on r13's build): SIGNOFF PASS at pss_lane,
  pss_lane_eco, pss_lane_fast, pss_top, pss_top_eco and pss_top_fast; nothing open, every record
  check 16 of 16.
- `make handoff` adds the grade's views (variant `fast`), and doc/integration.rst its lane
  budgets at 0.800 ns and what differs for the integrator.
- Open: nothing on the pending list. The items listed under "Open and listed" above go with the
  release, the grade's among them (thinner flat margins, the fast top's global-route overflow
  over the adjusted capacity, the layout tool's timer under case analysis).

## Release 1.2

Release 1.2 is the commit that records runs r18 and r19. It adds revision B of the 1.125 GHz
design, the next all-layer base for tape-out: the released function (the frozen RTL with the
late change) laid out from scratch on release 1.0's outlines, pins and pin order, with spare
cells on grids over both levels for a metal-only change (the specification, section Spare
cells) and the hold repair taken to its causes (r15). Its configurations are
signoff/pss_lane_revb.toml and pss_top_revb.toml (`REVISION=b`; the build and sign-off in r15
and r16, the trial metal-only change in r17). Release 1.0's design and the 1.25 GHz grade are
unchanged and keep signing off.

- Clean build (r18): `make signoff` in a fresh clone of commit 44fa2d8 with an empty build folder
  gives SIGNOFF PASS at all eight configurations, every own check of release 1.0, the grade and
  revision B passes (the spare check included), and it took 241 minutes. runs/signoff.csv came
  out unchanged; the hand-off files of release 1.0 and the grade equal r13's, GDS included, and
  revision B's equal r16's build.
- Release runs (`signoff run --release`, r19, on r18's build): SIGNOFF PASS at pss_lane,
  pss_lane_eco, pss_lane_fast, pss_lane_revb, pss_top, pss_top_eco, pss_top_fast and
  pss_top_revb; nothing open, every record check 16 of 16.
- `make handoff` adds revision B's views (variant `revb`), and doc/integration.rst says what
  differs for the integrator (nothing at the pins or outline), where the spares are and how a
  metal-only change uses them.
- Open: nothing on the pending list. The items listed under "Open and listed" above go with the
  release, revision B's among them (thinner sign-off hold on input ports, the spine's clock skew
  and the top's global-route overflow over the adjusted capacity).

## Release 1.3

Release 1.3 is the commit that records run r21. It adds revision B1, a metal-only change on
revision B for two-antenna operation: lane CONFIG bit 2 `mute`, offsets of best sum 0 kept out
of the peak lists, new VERSION values (the specification and the interface specification,
sections Revision B1). Its function is a patch on revision B's sources (b1/), and its layout a
scripted stage that takes only spares on revision B's routed databases of both levels
(flow/b1_eco.tcl; the build, reports and sign-off in r20). Its configurations are
signoff/pss_lane_b1.toml and pss_top_b1.toml (`REVISION=b1`). Release 1.0's design, the
1.25 GHz grade and revision B are unchanged and keep signing off.

- Clean build and release runs (r21): `make signoff SIGNOFF_RELEASE=1` in a fresh clone of
  commit ce9ab5b with an empty build folder gives SIGNOFF PASS under the release bars at all ten
  configurations (pss_lane, pss_lane_eco, pss_lane_fast, pss_lane_revb, pss_lane_b1, pss_top,
  pss_top_eco, pss_top_fast, pss_top_revb, pss_top_b1), nothing open and every record check 16
  of 16; every own check of the five designs passes (B1's spare check and mask list included),
  and it took 259 minutes. The hand-off files of all five variants came out
  equal to their recorded builds (release 1.0's and the grade's r13's, revision B's r18's, B1's
  r20's), GDS included.
- `make handoff` adds B1's views (variant `b1`), and doc/integration.rst its register changes,
  the masks that change (V1 to M7, lowest metal M2) and that pins, outline and budgets are
  revision B's.
- Open: nothing on the pending list. The items listed under "Open and listed" above go with the
  release, B1's among them (the lane's ring-side spare budget is used up, spare distances beyond
  their bounds after the change, ties that hold unused inputs of taken gates, and the two
  hand-made mutants that survive).

