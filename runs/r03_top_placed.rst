======================================
r03: first placement of the top level
======================================

The top was floorplanned and its spine placed around eight copies of an early abstract of the
r02 lane (its placed database without a clock tree, written one corner a session without the
driving cell). Every timing figure here rests on that abstract and is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 521.2 x 208.4 um, aspect 2.50
   * - channels between lanes
     - 11.88 um
   * - spine height
     - 34.0 um
   * - spine cells (taps aside)
     - 18,639, of which 7,742 buffers and inverters
   * - spine cell area
     - 3,139 um²
   * - setup WNS at SS
     - +45.2 ps
   * - hold WNS at FF
     - +6.2 ps
   * - static drop, lanes at 25 mW each
     - VDD 1.65%, VSS 1.54%

The spine is 34 um tall rather than the plan's 44 um, because the lanes came out 121 um wide
instead of 126 um and the outline keeps 2.5:1. It still offers 1,239 M4 and M6 tracks across its
widest cut, against about 810 wires.

The worst lane pin is an output of ``u_lane3``, the lane farthest east of its collector, with
+103 ps. The spine's rails dropped about 1.6% in a trial with power fed only at the lane stub
spacing, so the spine and channels got M7 stubs every 4.8 um down to the cell rails.

Not checked in this run: clock tree, routing, the real lane views, DRC, LVS and sign-off beyond
its early checks.
