# Potenza-PSS

Potenza-PSS is the PSS searcher of a 5G NR handset modem, built in ASAP7 for a 1.125 GHz
clock. Eight lanes (four receive antennas on each of two carriers) correlate replayed samples
against the three NR PSS roots under 16 frequency hypotheses each, and a spine sums the four
antennas of each carrier and keeps the 16 strongest timing offsets of each. The lane is one
hardened partition (`pss_lane`, eight 128x64 SRAM banks) placed eight times around the spine of
the top level (`pss_top`). The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the plan's review in
[doc/design_review.rst](doc/design_review.rst).

![The routed top: lanes 0-3 above the spine, 4-7 mirrored below (run r07)](runs/pictures/r07_pss_top_routed.png)

**Status: not signed off.** Both levels are routed to GDS at 1.125 GHz with setup and hold met
in the sign-off timer and in flat timing across both levels. The lane's whole sign-off is
SIGNOFF OPEN: every check passes except gate-level simulation, power and IR drop, which the
sign-off command's own gate-level simulation blocks (a `tool:` row in
[signoff/pending](signoff/pending), with the own check that stands in). The top's last run
(r07) passed every check, DRC and mutants in a run of their own, with `levels` open on the
lane's verdict. The late change (ECO) and the top's own hand-off
views are not built yet.

The RTL is frozen at commit fad4b12. A later RTL change names, in its commit, the report, review
finding or failing test that calls for it; the late change goes in as a patch in eco/.

| target | limit | measured | run (commit) | state |
|---|---|---|---|---|
| main clock, setup at SS with 5% OCV, 27 ps | slack >= 0 at 0.8888 ns | lane +35.1 ps, top +30.6 ps (sign-off); flat +23.3 ps | r05 (fad4b12), r07 (6bab199) | met |
| hold at FF, 8 ps | slack >= 0 | lane +9.8 ps, top +9.4 ps; flat +7.7 ps, +8.2 ps across a lane boundary | r05, r07 | met |
| shift mode, 10 ns | slack >= 0 | flat setup +223.6 ps, hold +7.7 ps | r07 | met |
| cycles per offset | at most 8 | 6, measured by both benches | r05, r07 | met |
| lane cells | about 22,000 (ceiling 44,000) | 17,298 at first synthesis (width 4), 19,222 routed | r02 (a37d331), r05 | 21% under the estimate at the chosen width |
| spine cells | about 15,000 (ceiling 30,000) | 15,433 synthesized, 23,387 placed with repair and hold buffers | r07 | within the ceiling |
| lane outline | about 1.5:1, 54% starting utilization | 120.96 x 86.40 um, 1.40:1, 54.1% | r02 | at the band's lower edge |
| top outline | about 2.5:1, channels at most 12 um | 521.2 x 208.4 um, 2.50:1, channels 11.88 um | r03 (f94f8d6), r07 | met |
| SLVT share | at most 35% of cells | 0% in the lane, the spine and the whole | r05, r07 (`make check-vt-share`) | met |
| scan | 8 chains a level, at most 1,000 flops | lane 648-649 and 80 (ring_clk); spine 648-649 and 688; every chain shifts in simulation | r05, r07 (`make check-scan-shift`) | met |
| static IR drop | lane 0.5%, top 2.5% of the 3% | top 1.61% (lanes at 25 mW each); lane not measured by sign-off, own estimate 0.57% at the banks' Liberty power, about 0.36% at the specified 2 mW | r07; r05 | top met; lane open (tool) |
| layers | lane M1-M6, top M1-M7, M8-M9 power | as routed; the spine also carries M7 power stubs down to its rails | r05, r07 | met |
| result path | lane to summing register within 4 cycles, equal | 3 cycles for all eight lanes | r07 (`make check-result-latency`) | met |
| DRC, LVS, routing | no marker beyond a stock block's | lane 0 router markers, DRC and LVS pass; top 0 markers, LVS and DRC pass | r05, r07 | met |
| late change (ECO) | patched lane signs off at both levels | not built | | open |

Figures marked by the banks' single typical Liberty view are estimates, as the sign-off
command notes. The run table and the record of each run are in [runs/](runs/runs.rst), with
short excerpts of the sign-off reports in runs/excerpts/.

## Building

The project needs the machine's design tools and its sign-off command `signoff`; which tool
runs each step, and their versions, are in [tools/README.rst](tools/README.rst). `build/` may be
a link to a cache folder; every stage reruns when the content of its inputs changes.

    make ci-flow                         # lane: synthesis to global placement, floorplan check
    make finish views gds                # lane: clock tree, routing, fill, views, GDS
    make LEVEL=pss_top top-layout        # top: synthesis to GDS on the lane's views
    make own-checks                      # the project's own checks (checks/README.rst)
    signoff run signoff/pss_lane.toml    # whole sign-off of a level (pss_top after pss_lane)

The test command, which CI runs, is

    make ci

It checks the replica table and the reference model, builds the documents, runs both benches
with coverage and the mutation check through `signoff run --only`, takes the lane through global placement
with its floorplan and scan check, proves that netlist equal to the RTL, and runs the early
sign-off of each level.
