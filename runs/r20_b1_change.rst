=====================================================
r20: revision B1, a metal-only change on revision B
=====================================================

Revision B1 (lane CONFIG bit 2 ``mute``, zero-metric offsets kept out of the peak lists, VERSION
0x0102 and 0x0101) was made by ``make b1-top`` (flow/b1_eco.tcl) on revision B's routed lane and
top, as r18 built them, from the spare cells alone. Its RTL is b1/rtl.patch on revision B's
sources, and its benches and model are b1/tb.patch and b1/model.patch. Both levels were then
signed off whole with ``--record``, one at a time, and every own check was run on them with
``make own-checks-b1``.

The change
==========

Each part of the change finds the logic that it joins by query, from the registers around it,
checks its structure, and takes the nearest spare that can serve each gate. Taken flops are
stitched into a chain of their clock, each beside the chain register where the detour is
shortest. Only the changed nets lose their wires, and they are routed again by the incremental
global route and the detailed router.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - spares taken
     - 31: 2 ``ring_clk`` flops, 2 ``clk`` flops, 6 AO32, 7 inverters, 14 AND2-type gates
     - 29: 16 AND3-type gates, 4 buffers, 4 four-fold relays, 2 OR2, 2 AOI21, 1 AO32
   * - cells added, removed, resized, moved (frozen check)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     - 80
     - 100
   * - base layers, clock tree, pins, pin order, outline against revision B
     - unchanged
     - unchanged
   * - routing
     - 0 violations, 0 antenna violations
     - 0 violations, 0 antenna violations
   * - scan
     - the 4 taken flops on chains 7 (``ring_clk``) and of ``clk``, 4,623 flops in 8 chains
     - no flop taken

Two parts took more than one try, and the tries were judged on the layout tool's timing of every
path through a new cell (``make b1-report``) and on ``signoff run --only`` before the whole runs.

Lane sample gating. The first mapping put an OR with the mute on each sample register's QN ahead
of the delay line's adders. Sign-off then failed setup at SS by 0.303 ns from ``rst_n_q`` to
``u_delay.diff_q[110]``: the active mute carries the ``clk`` reset, whose buffer tree reaches it
0.69 ns after the clock, and the adders followed. The gates went to the inputs of the newest tap
registers instead, after the adders, which is the same function because a zero sample gives zero
sums, and in reset the mute is 0. The thinnest path through a new cell is then +40.1 ps at SS,
and the lane's sign-off setup +30.5 ps, as revision B's.

Top zero-metric test. Each list's insert register needs an 18-input test of the candidate metric.
The peak lists stand 160 um west of the collectors, and every gate kind that can take part is x1.

.. list-table::
   :header-rows: 1

   * - try
     - mapping
     - worst setup through a new cell at SS
   * - 1
     - metric at the list's candidate register inputs, OR3 tree, spares nearest each gate's
       inputs, list 0 first
     - -267.5 ps: list 1's gates came from clusters up to 150 um away
   * - 2
     - metric at the collectors' best registers (AND of the QN outputs), three levels, each gate
       nearest its inputs
     - -370.9 ps: the tree went back and forth between clusters, x1 gates on 90 um wires
   * - 3
     - as 2, every gate of a list nearest the collector, the two lists taking levels in turn
     - -40.5 ps
   * - 4
     - two halves of nine bits in two levels, a four-fold and a two-fold buffer at the collector,
       an AOI21 at the insert register
     - +111.6 ps, but sign-off's slew check failed: 0.417 ns at the AOI21 behind the two-fold
       buffer (at most 0.32)
   * - 5, 6
     - four-fold buffers only, at the collector and then a third of the way
     - +3.0 and +39.4 ps: the nearest four-fold buffers stood east of the collectors or far
       from the tree
   * - 7
     - a buffer at the collector and a four-fold relay half way for each half
     - +130.7 ps, slew within limits

A fault of the path report was found on the way: it took the first path group's worst path
through a cell, not the worst of all groups, and showed the lane's first mapping at +278 ps where
sign-off found -303 ps. It now sorts by slack (``find_timing_paths -sort_by_slack``), and both
levels' figures above are from the corrected report.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - figure
     - lane, B1
     - lane, revision B
     - top, B1
     - top, revision B
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS
   * - setup at SS (sign-off)
     - +30.5 ps
     - +30.5 ps
     - +28.0 ps
     - +28.7 ps
   * - hold at FF (sign-off)
     - +3.9 ps
     - +3.8 ps
     - +7.1 ps
     - +6.6 ps
   * - worst path through a new cell, setup at SS and hold at FF (layout tool)
     - +40.1 ps, +14.3 ps
     - none
     - +130.7 ps, +60.6 ps
     - none
   * - cells, synthesized and routed
     - 17,465 and 19,420
     - 17,529 and 19,420
     - 15,494 and 22,680
     - 15,471 and 22,680
   * - spares taken and left
     - 31, 511 (2.63%)
     - 0, 542 (2.79%)
     - 29, 1,052 (4.64%)
     - 0, 1,081 (4.77%)
   * - nets rerouted
     - 80
     - none
     - 100
     - none
   * - power
     - 50.5 mW in its own run
     - 50.5 mW
     - 203.7 mW with 25 mW a lane
     - 203.7 mW
   * - static IR drop
     - 0.344%
     - 0.344%
     - 1.61%
     - 1.61%
   * - layers changed from revision B
     - V1 to M6, lowest metal M2
     - none
     - V1 to M7 (top level and chip), lowest metal M2
     - none
   * - mutants, all and control
     - 29 of 30, 19 of 20 (survivors 31, 92)
     - as r16
     - 28 of 30, 18 of 20 (survivors 3, 21, 96, 106)
     - as r16

The equivalence of the final netlists against B1's synthesized RTL passed at both levels, and the
comparison with the RTL itself too, with no setting for the four spare flops, whose names differ
from those of the RTL's ``config_mute_q``, ``mute_hold_q``, ``mute_pend_q`` and ``mute_q``. The lane needed one new crossing
entry, for ``spare_c4_flop3`` (the held ``mute``) into ``spare_c3_flop0`` (its pending copy),
qualified by the same synchronized request as ``shift_hold_q``. The top's levels check read the
B1 lane's PASS. The survivors are those of revision B's runs under new numbers; B1's own logic
left none.

Own checks (``make own-checks-b1``) all pass: scan shift through all 8 lane chains (4,623 flops)
and the top's 72, flat timing in all eight placements in ``func`` and ``shift`` at SS and FF
(setup +25.7 ps, hold +7.6 ps, the thinnest crossing u_lane1's hold at FF, +7.9 ps), threshold
shares (no SLVT), clock report, result latency (3 stages for every lane), the four-state reset
run, the gate-level workload, and the spare check in its B1 mode. ``make b1-bench`` runs the
lane's 11 runs in 1.4 s and the top's 12 in 12.8 s in Verilator, and ``make b1-bench-revb``
fails each new and changed run on revision B's RTL.

Both of B1's own checks were seen to fail on a bad input once. ``make bad-check-spares-b1``: a
copy of the B1 lane with a remaining spare's clock cut, another's input cut and do-not-touch
cleared on a third fails with each named, and the good lane fails a 2.7% share. ``make
bad-b1-masks``: release 1.0 against revision B fails at the lane and the top level on their base
layers (GATE, GCut, Active, LIG, LISD, SDT, LVT; lowest metal M1).

CI (.ci/run with an empty HOME in a fresh clone) passed with B1's steps in 1,390 s at ea89a94,
against 1,456 s at release 1.2 without them, and in 1,088 s at ca9c395, once both levels' bench
and mutant runs went side by side and the late change's benches built both levels at once;
``make b1-ci`` took 45 s of it.

As a trial of the release bars on this working build, not the release runs themselves,
``signoff run --release`` gave SIGNOFF PASS at ``pss_lane_b1`` (30 passed) and ``pss_top_b1`` (31
passed), nothing open and every record check 16 of 16.

Not run here: the clean ``make signoff`` from a fresh clone and ``signoff run --release`` on the
ten configurations of that build, which release 1.3 needs. The layout
tool's path figures are on its own extraction and the flow's constraints.

Excerpts are in runs/excerpts/r20_*: both sign-off runs, the change's reports and paths, the
spares left, the masks, the benches and the own checks. The pictures are
runs/pictures/r20_pss_lane_b1_routed.png and r20_pss_top_b1_routed.png.
