=================================================================
r10: make signoff from a clean clone, frozen and ECO (3d9ac91)
=================================================================

``make signoff SIGNOFF_JOBS=10`` in a fresh clone of commit 3d9ac91 with an empty build folder,
started 05:09 UTC and finished 07:03 (114 minutes): layout on 4 threads, each sign-off run on 10
cores, one whole sign-off run at a time. The frozen layouts came out byte for byte as in r09, and the ECO lane as in the ECO's
own development builds. Summary (runs/excerpts/r10_summary.txt)::

   PASS pss_lane layout (76 s)
   PASS pss_top layout (192 s)
   PASS signoff signoff/pss_lane.toml: SIGNOFF PASS pss_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS own checks (994 s)
   PASS ECO layout (75 s)
   PASS ECO benches (185 s)
   PASS signoff signoff/pss_top.toml: SIGNOFF PASS pss_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS signoff signoff/pss_lane_eco.toml: SIGNOFF PASS pss_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS flat timing, ECO (811 s)
   PASS signoff signoff/pss_top_eco.toml: SIGNOFF PASS pss_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS hand-off views (131 s)

Frozen design
=============

Both levels give SIGNOFF PASS: the lane with 28 checks passed (its gate-level simulation,
power and IR drop now among them, r08), the top with 29, DRC and mutants included, in 48
minutes. The own checks all pass, with the same figures as r09.

.. list-table::
   :header-rows: 1

   * - figure
     - pss_lane
     - pss_top
   * - setup slack at SS, hold slack at FF
     - +35.1 ps, +9.8 ps
     - +30.6 ps, +9.4 ps
   * - die area (goal)
     - 10,535 um² (at most 10,550)
     - 108,640 um² (at most 108,700)
   * - cells
     - 17,290 synthesized, 19,222 placed
     - 15,433 synthesized (spine)
   * - power, static drop
     - 50.5 mW (banks at Liberty plus 2 mW), 0.344%
     - 203.7 mW with 25 mW a lane, drop within 2.5%
   * - gate-level simulation
     - 8 of 8
     - 16 of 16
   * - mutants, survivors
     - pass; 92
     - pass; 2, 21, 96, 106 (analysed in r07)

Flat timing, worst crossing of each lane placement (ps; ``make check-flat-timing``,
build/checks/flat-timing/placements.txt):

.. code-block:: text

   placement  func_ss.setup func_ss.hold func_ff.setup func_ff.hold shift_ss.setup shift_ss.hold shift_ff.setup shift_ff.hold
   u_lane0          337.9         86.7         586.6         35.6         5684.9          96.0         5815.2          30.3
   u_lane1          425.0         53.2         650.1          8.2         5560.0          88.9         5736.6          32.8
   u_lane2          300.9         67.8         579.7         15.4         5426.7         106.8         5685.3          41.0
   u_lane3          212.9         87.5         534.9         35.2         5313.1         157.2         5624.3          66.4
   u_lane4          186.6        102.7         532.2         36.5         5728.5          69.5         5835.2          16.2
   u_lane5          409.0         56.7         639.3          9.4         5421.1         108.3         5685.4          40.6
   u_lane6          371.5         90.6         621.0         25.3         5220.1         109.6         5611.2          37.7
   u_lane7          295.7         97.6         579.6         46.0         5063.2         137.5         5533.6          56.3

Late change (ECO)
=================

The ECO lane, built by ``make eco-lane`` on the frozen routed lane (report
build/pss_lane_eco/reports/eco.rpt), gives SIGNOFF PASS with 29 checks, ``frozen`` among them
(ports, pins, pin order, outline, clock tree and placement kept; the 213 swept gates listed as
removed). Its ``equiv`` compares it with the resynthesized patched RTL and ``rtl`` with the
patched RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - pss_lane_eco
   * - changed register inputs
     - 432 (the hold registers' D inputs, behind ``u_regs.part_shift_q``)
   * - cells added, removed, resized, moved
     - 322 (3 on spares, 81 from repair of the changed paths), 213, 0, 0
   * - nets rerouted
     - 674
   * - setup at SS, hold at FF
     - +35.1 ps, +9.8 ps (frozen: +35.1, +9.8)
   * - cells
     - 17,529 synthesized, 19,331 placed
   * - power, static drop
     - 50.6 mW, 0.344%
   * - gate-level simulation, bench
     - 14 of 14; 11 of 11 runs, the new shifts, shiftsat and shiftwrite among them
   * - mutants, survivor
     - pass; 30 (the ring reset of ``u_regs.shift_hold_q`` stuck off: the pending copy can hold
       the old value between a ring reset and ``cfg_ready``, when the spine sends no search)

The ECO benches (``make eco-bench eco-bench-frozen``) passed every run of both patched benches
on the patched RTL in both simulators, and each of the six new runs failed on the frozen RTL.

The ECO assembly (``make eco-top``: the frozen top's layout with the ECO lane's views and GDS
in all eight places) gives SIGNOFF PASS with 30 checks. Its ``frozen`` compares the spine's
ports, netlist and clock tree with the frozen top's netlist and passes (the command refuses the
frozen top's DEF as a start, since the assembly's DEF is that file byte for byte); ``levels``
finds the ECO lane's PASS; gate-level simulation passes 22 of 22, mutants and DRC pass. Its
figures equal the frozen top's: setup +30.6 ps, hold +9.4 ps, 203.7 mW with 25 mW a lane.

Flat timing with the ECO lane's netlist and SPEF in all eight placements (``make
check-flat-timing-eco``, build/checks/flat-timing-eco/placements.txt), carrier 1 mirrored, in
``func`` and ``shift`` at SS and FF, setup and hold; every figure within 0.3 ps of the frozen
design's:

.. code-block:: text

   placement  func_ss.setup func_ss.hold func_ff.setup func_ff.hold shift_ss.setup shift_ss.hold shift_ff.setup shift_ff.hold
   u_lane0          337.7         86.8         586.5         35.7         5684.2          96.0         5814.1          30.3
   u_lane1          425.2         53.3         650.2          8.3         5559.4          89.1         5735.5          32.9
   u_lane2          300.7         68.0         579.6         15.5         5426.1         106.8         5684.1          41.0
   u_lane3          213.1         87.7         535.0         35.3         5313.1         157.2         5624.3          66.4
   u_lane4          186.4        102.9         532.1         36.6         5727.9          69.5         5834.1          16.2
   u_lane5          408.8         56.9         639.2          9.5         5420.5         108.3         5684.3          40.6
   u_lane6          371.2         90.7         620.9         25.4         5220.1         109.8         5611.2          37.8
   u_lane7          295.9         97.7         579.5         46.0         5063.2         137.5         5533.6          56.3

The routed ECO lane is pictured in runs/pictures/r10_pss_lane_eco_routed.png (``make
eco-picture`` on the same database, whose DEF and netlist have the checksums of this run's).

Hand-off
========

``make handoff`` then built build/handoff/frozen and build/handoff/eco, each with both levels'
database, DEF, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, the mode
constraints and the assembled chip GDS, and a manifest of sizes and checksums (131 s).

What it decided
===============

Every level, frozen and ECO, signs off from a clean clone with every own check passing, and
nothing is on the pending list. The release runs (``signoff run --release``) follow on the same
build (r11).
