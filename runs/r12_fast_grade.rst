=====================================================================
r12: the 1.25 GHz grade, plan and first build of both levels
=====================================================================

The grade closes the released function (the frozen RTL with the late change, ``eco/rtl.patch``)
at 0.800 ns, synthesized and laid out from scratch on the released outlines and pins. The locked
limits are signoff/pss_lane_fast.limits.toml and signoff/pss_top_fast.limits.toml. Everything
is built with ``GRADE=fast`` (flow/fast.mk) in build/pss_lane_fast and build/pss_top_fast, with
the constraints in constraints/fast/, which scripts/fast_sdc.sh writes from the 1.125 GHz ones.

Order of work, as it happened: the flow settings below were put in place, a first build of the
lane was run (synthesis to GDS in under two minutes), and the 1.125 GHz design's paths were then
read class by class, beside the first build's, to write this plan. The first build was kept: its
figures met every class, so no setting was changed after the plan, and the runs below are on it.

What stands between each class and 800 ps
==========================================

Worst slack of each class on the routed 1.125 GHz layouts (run r10's builds; setup at SS, hold
at FF, flow constraints, extracted wires), from ``make path-classes`` (flow/path_classes.tcl)
(runs/excerpts/r12_lane_path_classes.txt, r12_top_path_classes.txt). A register-to-register path
loses 88.8 ps at 800 ps; a lane port path loses 40 ps (its 45% share inside the lane); a top port
path loses the whole 88.8 ps, since its outside budget stays in nanoseconds.

.. list-table::
   :header-rows: 1

   * - class
     - slack at 0.8888 ns
     - needed
     - what stands between it and 800 ps
   * - bank reads (u_bank*/rd_out to u_rotcomb.read_q)
     - +618.1
     - 88.8
     - nothing: 218 ps clock to output (240 ps with the banks' 10% derate) and one register; the
       banks are clocked 80 ps early (FLOW_BANK_CLOCK_LEAD), which the reads keep
   * - bank writes (to addr_in, wd_in)
     - +493.2
     - 88.8 + lead
     - nothing: the 80 ps lead is taken from these paths, which keep over 300 ps
   * - correlator adder trees (to u_corr)
     - +32.8
     - 88.8
     - 56 ps: the group sums (differ_q to group_i_q/group_q_q), carry chains of full adders in
       RVT and LVT
   * - rotate-combine (to u_rotcomb)
     - +26.1
     - 88.8
     - 63 ps: the rotation select into the 19-bit re/im sums (sel_i_q to re_from_i_q)
   * - magnitude (to u_mag)
     - +188.3
     - 88.8
     - nothing
   * - result (to u_result)
     - +85.8
     - 88.8
     - 3 ps: the larger-of compare into res_data_q
   * - delay line, control, lane registers
     - +204.5, +227.1, +305.6
     - 88.8
     - nothing
   * - lane input ports, output ports
     - +174.5, +160.9
     - 40
     - nothing
   * - collectors' sums (to u_collect*)
     - +18.4
     - 88.8
     - 70 ps: the four-antenna sum into the pick compare (sum_q to pick_metric_q)
   * - peak-list insertion (to u_peaklist*)
     - +53.5
     - 88.8
     - 35 ps: the one-cycle compare of the new metric into the entries' clock-gate enables
   * - ingress, sample port in (s_valid, s_data)
     - +64.0
     - 88.8
     - 25 ps: s_valid into the ingress wait count, behind a 400 ps outside budget
   * - egress, candidate port in (c_ready)
     - +27.6
     - 88.8
     - 61 ps: c_ready into the output data registers' enables, behind 445 ps outside
   * - sample and candidate port outputs
     - +214.0, +138.2
     - 88.8
     - nothing: registered outputs
   * - lane boundary (top side), lane outputs to the spine, spine to lane inputs
     - +155.4, +202.9
     - 88.8
     - nothing: both sides registered; flat, the worst crossing was +186.6 ps of setup (r10)
   * - hold at FF, every class
     - +10.0 to +30.4 (lane), +11.0 to +48.4 (top)
     - 0
     - faster cells thin hold; repair keeps its 10 ps margin

The 1.125 GHz lane used no SLVT (29% LVT) and closed with 35 ps to spare; the classes that miss
800 ps are adder and compare cones of 35 to 70 ps each, about 7 to 9% of their delay, which a
faster threshold on those cones covers. No class needs more cycles, and no RTL change was
planned.

Decisions
=========

- Threshold voltages: synthesis and every repair may take SLVT beside LVT and RVT (Makefile,
  ``VT`` under ``GRADE=fast``). Flops come from synthesis as before, clock buffers stay LVT (the
  tree's buffer list names them). The share is held by ``make check-vt-share`` at 35%.
  Synthesis met its own estimate of 800 ps with 7% SLVT (1,283 of 17,951 cells).
- Clock tree: the same targets as 1.0 (LVT buffers 4, 8 and 12f, clock wires on M5), and the same
  80 ps lead of the banks' clocks: the reads keep over 500 ps at 800 ps, and the lead keeps the
  banks' hold (the write hold was +34.2 ps).
- Lane port budgets: 55% of the 0.800 ns period outside the lane in both modes and every corner,
  440 ps, leaving 360 ps inside; the flat check confirms them in all eight placements.
- Hold: repair at the FF corner with the 10 ps margin of 1.0; the grade's hold buffers are
  counted below.
- Outline: the lane's core is pinned at 120.96 x 86.40 um (FLOW_CORE_WIDTH). The expected growth
  of the netlist at the same outline was 2 to 5% (the late change's logic and faster, larger
  cells): the grade starts at 54.68% (the 1.125 GHz lane at 54.11%) and places at 59.75%
  (59.05%) of the core, under the 70% ceiling.

First build (layout figures)
============================

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.125 GHz (r10)
     - lane 1.25 GHz
     - top 1.125 GHz (r10)
     - top 1.25 GHz
   * - synthesized cells
     - 17,290
     - 17,951
     - 15,433
     - 15,316
   * - routed cells (no taps or fill)
     - 19,222
     - 20,098
     - 23,387
     - 21,752
   * - hold buffers (tree and global-route repair)
     - 638
     - 715
     - 3,910
     - 2,360
   * - threshold shares R / L / SL
     - 70.7 / 29.3 / 0%
     - 70.0 / 22.5 / 7.5%
     - 77.4 / 22.6 / 0%
     - 78.6 / 12.2 / 9.3%
   * - flow's setup slack at SS
     - +26.1 ps
     - +20.4 ps
     - +18.4 ps
     - +7.1 ps
   * - flow's hold slack at FF
     - +10.0 ps
     - +9.6 ps
     - +11.0 ps
     - +9.7 ps

The grade's classes at 800 ps (runs/excerpts/r12_lane_fast_path_classes.txt,
r12_top_fast_path_classes.txt): correlator +23.4 ps, rotate-combine +20.4 ps, collectors' sums
+7.1 ps, peak-list insertion +34.5 ps, sample port in +22.4 ps, candidate port in +13.0 ps, bank
reads +511.2 ps, bank writes +365.4 ps; hold at FF +9.6 ps (lane) and +9.7 ps (top) at the
thinnest.

Pictures: runs/pictures/r12_pss_lane_fast_routed.png and r12_pss_top_fast_routed.png.

A note on the layout tool's timer: with ``scan_en`` held by case analysis (the ``func`` mode's
constraints) it read the rotate-combine path im_from_i_q[0][0] to y_q_q[0][10] of the 1.125 GHz
lane at -125.4 ps, where the flow's constraints give +58.1 ps and the sign-off run +63.5 ps; each
cell on the path came out slower. The class report therefore uses the flow's constraints, and
the flat check runs in the open timer, as before.

Sign-off
========

Whole runs with ``--record`` on the first build, one at a time (lane -j 10, top -j 11):

- ``signoff run signoff/pss_lane_fast.toml``: **SIGNOFF PASS**, 29 passed (antenna, rebuilt,
  levels, faults and record not applicable; the record row was written by this run). Setup
  +22.8 ps at SS, hold +9.8 ps at FF, 17,951 synthesized cells, die 10,535 um², power 56.0 mW
  (banks at their Liberty power plus the locked 2.22 mW each), static drop 0.381% against the
  0.5% share, frozen ports, pins, pin order and outline held (4 of 4), DRC and LVS pass, mutants
  pass with survivor 30 as in the ECO lane (runs/excerpts/r12_pss_lane_fast_signoff.txt).
- The power run takes the bench's workload at the grade's clock (``power.workload = "test=workload
  +period_ns=0.8"``); without it the command refused the 0.888 ns workload, as it should.
- The lane's power with its banks at 2.22 mW: the power run's instance table gives 38.25 mW, of
  which the eight banks are 28.06 mW at their Liberty power (3.51 mW each at this clock) and the
  logic 10.19 mW; 10.19 + 8 x 2.22 = 27.95 mW, which the fast top takes as 28 mW a lane.
- ``signoff run signoff/pss_top_fast.toml``: **SIGNOFF PASS**, 30 passed (antenna, rebuilt,
  faults and record not applicable), with the fast lane's views in all eight places and the fast
  lane's verdict found (levels). Setup +19.2 ps at SS (u_collect0.sum_q to pick_metric_q), hold
  +9.5 ps at FF, 15,316 synthesized cells, die 108,640 um², power 227.8 mW with each lane at
  28 mW, static drop 1.81% against the 2.5% share, frozen ports, pins, pin order and outline
  held, DRC (45 minutes) and LVS pass; the surviving mutants are top 2, 21, 96 and 106 as in 1.0
  (runs/excerpts/r12_pss_top_fast_signoff.txt).


Sign-off figures beside 1.125 GHz
=================================

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.125 GHz (r10)
     - lane 1.25 GHz (r12)
     - top 1.125 GHz (r10)
     - top 1.25 GHz (r12)
   * - setup slack at SS
     - +35.1 ps
     - +22.8 ps
     - +30.6 ps
     - +19.2 ps
   * - hold slack at FF
     - +9.8 ps
     - +9.8 ps
     - +9.4 ps
     - +9.5 ps
   * - flat setup / hold, worst crossing
     - \-
     - \-
     - +23.3 / +7.7 ps, u_lane1 hold +8.2 ps
     - +8.4 / +7.2 ps, u_lane5 hold +11.6 ps
   * - synthesized cells, routed cells
     - 17,290, 19,222
     - 17,951, 20,098
     - 15,433, 23,387
     - 15,316, 21,752
   * - hold buffers
     - 638
     - 715
     - 3,910
     - 2,360
   * - power in the sign-off run
     - 50.5 mW (banks at Liberty plus 2 mW)
     - 56.0 mW (banks at Liberty plus 2.22 mW)
     - 203.7 mW (25 mW a lane)
     - 227.8 mW (28 mW a lane)
   * - lane power with banks at the specified figure
     - 25.1 mW (2 mW a bank)
     - 27.95 mW (2.22 mW a bank)
     - \-
     - \-
   * - static IR drop
     - 0.344% (share 0.5%)
     - 0.381%
     - 1.61% (share 2.5%)
     - 1.81%

Release run of the fast lane
----------------------------

``signoff run signoff/pss_lane_fast.toml --release`` on the same build: **SIGNOFF PASS**, 30
passed, the record row compared (runs/excerpts/r12_pss_lane_fast_release.txt). The release runs
of the other five configurations, and the clean ``make signoff`` that release 1.1 needs, were
not run.

Own checks of the grade
=======================

``make own-checks-fast`` (runs/excerpts/r12_own_checks_fast.txt): every check passes.

- Flat timing with the fast lane's netlist and SPEF in all eight placements, carrier 1 mirrored,
  in ``func`` and ``shift`` at SS and FF: setup +8.4 ps (func, SS), hold +7.2 ps (func, FF); the
  thinnest lane crossing is u_lane5's hold at FF, +11.6 ps, and the table of every placement is in
  runs/excerpts/r12_flat_timing_fast.txt.
- Scan shift through every chain of both levels; SLVT 7.5% of the lane, 9.3% of the spine, 7.7%
  of the whole (RVT and LVT shares in the table above); clock skew and insertion (top ``clk``
  424.1 ps mean insertion at SS, 29.3 ps skew, against 437.1 ps and 33.9 ps at 1.125 GHz); result
  latency 3 stages in every lane; the four-state reset run; the gate-level workload on the fast
  lane's routed netlist.
- The floorplan checks of both levels pass in the layout steps: chain lengths, utilization (lane
  54.68% at synthesis, 58.78% placed before the tree, 59.75% routed), aspect 1.40 and 2.50,
  channels 11.88 um.

Hand-off
========

``make handoff-fast`` wrote build/handoff/fast with the same 29 files as the other variants
(runs/excerpts/r12_handoff_fast.txt). The GDS files are written without time stamps.

Release 1.0's layouts rebuilt
=============================

``make handoff-frozen`` in the working build (not a clean clone) rebuilt the 1.125 GHz top from
synthesis at four threads, after the grade's changes to the Makefile, the lane's floorplan script
and the GDS writer: the lane's floorplan came out byte for byte as before, and every file of the
frozen hand-off, databases, DEF, netlists, SPEF, LEF, Liberty and constraints, has r10's size and
sha256. The three GDS files (lane, top, chip) have r10's sizes and new checksums, because they
no longer carry the time they were written; writing one twice gives the same bytes
(runs/excerpts/r12_handoff_frozen.txt). A clean ``make signoff`` of both grades has not been run.

Two observations of the flow
============================

- A build at two layout threads (an accidental rerun of both fast levels) gave the same lane DEF,
  byte for byte, as the build at four; the stage digests still count the thread count, so every
  recorded build uses four.
- The fast top's global route ended 2,003 tracks over the adjusted capacity (every edge with free
  tracks; the tightest spot 106% of what detailed routing can fill), against 294 for the
  1.125 GHz top. Detailed routing finished with no violation.
