=======================================================
r01 and r02: first placement of the lane, width 3 and 4
=======================================================

The lane was synthesized and placed at both correlator widths that meet the 8-cycle slot, to
choose the width from the cell count and to see the floorplan's aspect. Both runs used the
flow's SDC with scan flops, clock gates, 5% OCV and ideal clocks, on 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - r01, width 3
     - r02, width 4
   * - cells at first synthesis, 8 banks included
     - 16,551
     - 17,298
   * - registers
     - 4,458
     - 4,619
   * - standard cell area (um²)
     - 2,587
     - 2,733
   * - core at 54%
     - 117.50 x 86.40 um, aspect 1.36
     - 120.96 x 86.40 um, aspect 1.40
   * - placed utilization
     - 58.3%
     - 58.2%
   * - setup WNS at SS
     - +30.8 ps
     - +44.1 ps
   * - hold WNS at FF
     - -6.5 ps
     - -6.4 ps
   * - scan chains (clk chains, ring_clk chain)
     - 625 to 626, 80
     - 648 to 649, 80

Width 4 comes nearer the lane's estimate of 22,000 cells and keeps the slot at 6 cycles, so it
was chosen. The lane is still 21% under the estimate at width 4, because the partial
correlations need fewer adders than the estimate assumed. Nothing was added to close the gap.

At width 3 the core came out at aspect 1.36, below the 1.4 to 1.6 band of the floorplan plan.
The width was sized from the synthesized netlist's area, before the scan flops replace the plain
ones. At width 4 the same rule gives aspect 1.40, at the lower edge of the band, so the bank
arrangement of two flush columns of four was kept.

The worst setup path of r02 runs through the odd-bin pre-sum of the combine
(``u_rotcomb.b_i_q`` to ``u_rotcomb.e13_pre_q_q``, 14 stages). At FF, 503 of the 584 bank inputs
miss hold by up to 6.4 ps with ideal clocks (2.2 ns in all), which the clock tree has to settle
by clocking the banks early against their write registers. Setup on the bank inputs keeps at
least 560 ps.

Not checked in these runs: clock tree, routing, extracted parasitics, DRC and the sign-off
command beyond its early checks.
