=================================
r16: revision B signed off
=================================

Revision B's lane and top (r15's layouts b and c, commits 992e820 to d64193d) were signed off
whole with ``--record``, one at a time, and every own check was run on them with ``make
own-checks-revb``. Both levels give SIGNOFF PASS: ``pss_lane_revb`` with 29 checks passed and
``pss_top_revb`` with 30, DRC, LVS, mutants and levels included. The top's levels check read the
lane's PASS, and its frozen check found ports, pins, pin order and outline equal to release 1.0's
at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - lane, revision B
     - lane, release 1.0
     - top, revision B
     - top, release 1.0
   * - setup at SS (sign-off)
     - +30.5 ps
     - +35.1 ps
     - +28.7 ps
     - +30.6 ps
   * - hold at FF (sign-off)
     - +3.8 ps (``smp_vld`` port)
     - +9.8 ps
     - +6.6 ps (``ring_i[1]`` port)
     - +9.4 ps
   * - cells, synthesized and routed
     - 17,529 and 19,420
     - 17,290 and 19,222
     - 15,471 and 22,680
     - 15,433 and 23,387
   * - spares
     - 542 (2.79%)
     - 3 groups of 18
     - 1,081 (4.77%)
     - none
   * - hold buffers
     - 61
     - 638
     - 262
     - 3,910
   * - clock skew and insertion at SS (``make check-clock-report``)
     - skew 17.5 ps, insertion 224.5 to 242.0 ps
     - 18.7 ps, 224.8 to 243.4 ps
     - skew 57.7 ps, insertion 378.4 to 436.1 ps
     - 33.9 ps, 420.2 to 454.1 ps
   * - power
     - 50.5 mW in its own run, 25.1 mW with banks at 2 mW
     - 50.5 mW, 25.1 mW
     - 203.7 mW with 25 mW a lane
     - 203.7 mW
   * - static IR drop
     - 0.344% (at most 0.5%)
     - 0.344%
     - 1.61% (at most 2.5%)
     - 1.61%
   * - standard-cell area
     - 3,282.3 um²
     - 3,249.4 um²
     - 3,628.7 um²
     - 3,639.4 um²
   * - global-route overflow
     -
     -
     - 640 tracks over the adjusted capacity, every edge with free tracks
     - 294

The lane's largest clock insertion at SS, which the top balances each lane's clock pin against,
is 242.0 ps with the spare flops in (release 1.0 243.4 ps). The lane's power with its banks at 2
mW is its logic, 50.5 mW less the sign-off's 41.4 mW of banks, plus 16 mW: 25.1 mW, the figure
that the top's drop takes for each lane, so ``macro_mw.pss_lane`` stays 25 mW.

Flat timing with revision B's lane netlist and SPEF in all eight placements (the south row
mirrored) meets in ``func`` and ``shift`` at SS and FF: setup +25.7 ps, hold +7.6 ps, and the
thinnest crossing is ``u_lane1``'s hold at FF, +8.3 ps (release 1.0: +23.3, +7.7 and +8.2 ps).
The other own checks pass: scan shift through every chain (42 spare flops in the lane and 442 in
the top, eight lanes' and the spine's, off the chains), no SLVT, 3 register stages from every
lane's result to its summing register, the four-state reset run, the gate-level workload and the
spare check. The floorplan checks of the layout steps pass too: the lane's aspect is 1.40 and it
places at 58.91%, with chains of 648 and 649 flops and 80 on ``ring_clk`` and its 42 spare flops
counted apart; the top's aspect is 2.501, its channels 11.88 um and its chains at most 688 flops.

The sign-off's hold figures are thinner than release 1.0's because the repair now pads only the
ends that miss its margin. Both worst ends are input ports whose minimum input delay is 0 in the
level's own run. Across the lane boundary, flat timing holds as before.

Spares in the checks
====================

The sign-off command took the spares as it found them. Placement, routing, LVS, DRC, electrical,
slack, clocks (4,669 clock pins in the lane: 4,619 registers, 42 spare flops and 8 banks), power,
IR and the final netlist's gate-level runs read the layout with the spares in it. Equivalence
proved the final netlist's outputs, registers and bank inputs equal to the synthesized one; the
spare flops, which drive nothing and which the synthesized netlist lacks, are not among its 4,619
compared registers. Structure, size, coverage, mutants and the benches read the RTL or the
synthesized netlist, which have no spares.

Open and listed
===============

- The top's global route ended 640 tracks over the adjusted capacity, against 294 for release
  1.0, with no edge short of tracks, and detailed routing finished with no marker. The spares'
  tie nets add pins in the spine.
- The top's clock skew over all spine registers is 57.7 ps at SS, against 33.9 ps, once the
  collectors' carry gates take their capture gates' leaf nets; the sign-off's clock and port-skew
  items pass.
- The surviving mutants are release 1.0's: lane 30 (as the ECO and fast lanes) and top 2, 21, 96
  and 106.

The verdicts and figures are in runs/excerpts/r16_pss_lane_revb.txt and r16_pss_top_revb.txt,
the own checks in r16_own_checks_revb.txt, the spare check's tables in r16_spares.txt, and the
pictures in runs/pictures/r16_*.
