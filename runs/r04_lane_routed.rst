===========================================================
r04 and r05: the lane routed, and the bank abutment markers
===========================================================

r04 took the r02 lane through clock tree, routing, fill, GDS and views, and ran the whole
sign-off twice on it. r05 is the same flow after the SRAM wrapper change described below.

Bank clocks
===========

The plan review expected 1,200 to 2,900 hold buffers on the bank inputs, whose 50 ps hold the
write registers beside the banks cannot meet with ideal clocks (503 of 584 inputs missed at FF
in r02). Four arrangements of the bank clocks were tried at the clock tree stage, 16 s each.

.. list-table::
   :header-rows: 1

   * - bank clock arrangement
     - banks against registers at SS
     - hold buffers
   * - one BUFx8 a column, driving four banks
     - 10 to 38 ps late (94 ps slew on the 65 um column wire)
     - 2,289
   * - a trunk a column and a BUFx4 a bank
     - 13 to 16 ps early
     - 1,246
   * - a BUFx8 a bank, 80 ps lead asked
     - 51 to 85 ps early
     - 402
   * - a BUFx8 a bank, fed from the first tree buffer
     - 63 to 83 ps early
     - 338, of which 1 on a bank input

The last was kept. The bank clock pins are taken off the clock net before the tree is built and
each bank gets its own buffer afterwards, so the bank inputs hold by +27.6 ps at FF and keep
+470 ps of setup at SS. Nearly all remaining hold buffers sit on scan shift paths.

Routing markers
===============

The whole sign-off of r04 failed routing with 6 M4 spacing markers, all where two banks of a
column abut. A bank's ``rd_out[0]`` pin lies 48 nm above its lower edge, and the bank below
blocks the whole of M4, so any wire on that pin is closer than the 72 nm that M4 needs to wide
metal. Mirroring banks cannot clear all three joins of a column. The SRAM wrapper now stores the
word rotated by four bits, so that the always-zero bits 63:60 sit on ``rd_out[3:0]`` and no wire
reaches ``rd_out[0]`` (commit 7114ecf). r05 then routed with no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - r04 (773c859 flow, RTL before 7114ecf)
     - r05 (7114ecf and later)
   * - setup WNS at SS, sign-off timer
     - +28.5 ps
     - see the r05 sign-off in runs.rst
   * - setup WNS at SS, flow's extracted report
     - +18.4 ps
     - +26.1 ps
   * - hold WNS at FF, flow's extracted report
     - +7.1 ps
     - +10.0 ps
   * - router markers
     - 6
     - 0
   * - cells (taps and fill aside)
     - 19,229
     - 19,222
   * - cell area
     - 3,253.5 um²
     - 3,249.4 um²
   * - clock skew at SS, sign-off
     - 13.8 ps
     - see runs.rst

The whole sign-off of r04 also failed gatesim, power and ir, which are pending with a 'tool:'
reason in signoff/pending, and record, which needs a recorded run.

Timing views
============

The first views of r04 gave the lane a minimum period of 1,015 ps at SS, and the top's
sign-off failed min_period by 126.5 ps at every lane clock pin. The layout tool's timer, with
``scan_en`` held at 0 by case analysis, took other arcs through some AO and OA cells of the
combine's adders than the sign-off timer, which reads +18.8 ps on the same layout; both agree
with ``scan_en`` free. The views are now written with ``scan_en`` free (the top holds it by case
analysis), and the r05 SS view states a minimum period of 862.7 ps.
