=============================
Potenza-PSS integration notes
=============================

``pss_top`` is delivered as a hard block with every signal port on its west edge. It contains the
spine and eight placements of the ``pss_lane`` partition, ``u_lane0`` to ``u_lane3`` west to east
above the spine in R0 and ``u_lane4`` to ``u_lane7`` below it, mirrored (MX). The lane is
delivered with views of its own, so that the chip can time the lanes flat inside the top. Their
function and interfaces are given in the Potenza-PSS specification and in Potenza-PSS
interfaces.

Clocks and resets
=================

``clk`` runs at 1.125 GHz and ``ring_clk`` at 50 MHz, asynchronous to each other. In the shift
mode the tester drives both ports at 10 ns. The block has no clock outputs and no generated
clocks. Its clock trees add a mean insertion delay of 446 ps on ``clk`` and 271 ps on ``ring_clk``
at SS, and 233 ps and 150 ps at FF, from the port to the registers (``make check-clock-report``,
run r25).
The block's Liberty views include these delays in their arcs.

.. list-table::
   :header-rows: 1

   * - port
     - mode
     - period
     - uncertainty, setup and hold
   * - ``clk``
     - ``func``
     - 888.8 ps
     - 27 ps, 8 ps
   * - ``ring_clk``
     - ``func``
     - 20 ns
     - 27 ps, 8 ps
   * - ``clk``, ``ring_clk``
     - ``shift``
     - 10 ns
     - 27 ps, 8 ps

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each must be held low for at least
four ``ring_clk`` periods and 90 ``clk`` periods, whichever is longer (80 ns at the rated clocks),
whether one reset or both are asserted, and both clocks
must run during that time because every flop in the block has a synchronous reset. The two can be
released in either order. Each domain can be reset alone, with the effects listed in the
specification, section Resets. After ``ring_rst_n`` rises, the ring accepts frames from the fourth
``ring_clk`` edge. Each reset port reaches only the first stage of a synchronizer, so the
constraints bound it to 888.8 ps from the port and give it no hold relation.

Port budgets
============

A budget is the part of the period used outside the block, given as input and output delay
against the clock as it arrives at the block's registers. The constraints take that arrival from
a reference register at the mean insertion delay. The minimum delay is 0 on every port. Drivers
and loads are given in the specification, section Port drivers and loads.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input and output delay
   * - sample
     - ``s_valid``, ``s_ready``, ``s_data[95:0]``
     - ``clk``
     - 400 ps
   * - candidate
     - ``c_valid``, ``c_ready``, ``c_data[63:0]``
     - ``clk``
     - 445 ps
   * - ring
     - ``ring_i[31:0]``, ``ring_o[31:0]``
     - ``ring_clk``
     - 8 ns
   * - scan
     - ``scan_in[71:0]``, ``scan_out[71:0]``
     - shift clock
     - 4 ns

In the ``func`` mode the scan ports are false paths. ``scan_en`` is held by case analysis in
both modes.

Lane port budgets
=================

Every lane port other than the clocks is budgeted at 55% of its clock's period outside the lane,
as input delay and as output delay, with a minimum of 0. The budgets are the same at every corner
and in both modes, and they hold for every placement. Each lane input is driven by a
``BUFx4_ASAP7_75t_R`` and each lane output drives 4 fF in the lane's own sign-off. The split of
the period between the lane and the spine is derived in the specification, section Lane port
budgets.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - lane ports
     - period
     - delay outside the lane
   * - ``func``
     - ``clk``
     - ``rst_n``, ``smp_*``, ``res_*``, ``cfg_ready``, ``scan_en``, ``scan_in[6:0]``,
       ``scan_out[6:0]``
     - 888.8 ps
     - 488.8 ps
   * - ``func``
     - ``ring_clk``
     - ``ring_rst_n``, ``ring_i``, ``ring_o``, ``scan_in[7]``, ``scan_out[7]``
     - 20 ns
     - 11 ns
   * - ``shift``
     - ``clk``, ``ring_clk``
     - as in ``func``
     - 10 ns
     - 5.5 ns

The top meets these budgets as a whole. ``make check-flat-timing`` times both levels' routed
netlists flat, with the top's parasitics and the lane's in every placement and the top's sign-off
constraints, one corner a session. It reports for every placement the worst setup and hold path
that leaves the lane at an output pin or enters it at an input pin, and fails on any negative
slack or on a placement with no such path. On the frozen layouts every part passes. The worst
slack of the whole design is +23.3 ps of setup at SS and +7.7 ps of hold at FF.

.. list-table:: Worst path across a lane boundary, flat, frozen layouts
   :header-rows: 1

   * - mode
     - corner
     - setup slack
     - path
     - hold slack
     - path
   * - ``func``
     - SS
     - +186.6 ps
     - ``u_lane4`` ``res_data`` to the collector
     - +53.2 ps
     - ``u_lane1`` ``res_data`` to the collector
   * - ``func``
     - FF
     - +532.2 ps
     - ``u_lane4`` ``res_vld`` to the collector's clock gate
     - +8.2 ps
     - ``u_lane1`` ``res_data`` to the collector
   * - ``shift``
     - SS
     - +5,063.2 ps
     - ``u_lane7`` to ``scan_out[71]``
     - +69.5 ps
     - ``scan_in[47]`` into ``u_lane4``
   * - ``shift``
     - FF
     - +5,533.6 ps
     - ``u_lane7`` to ``scan_out[71]``
     - +16.2 ps
     - ``scan_in[47]`` into ``u_lane4``

.. list-table:: Worst crossing slack of each placement in ps, flat, frozen layouts
   :header-rows: 1

   * - placement
     - ``func`` SS setup
     - ``func`` SS hold
     - ``func`` FF setup
     - ``func`` FF hold
     - ``shift`` SS setup
     - ``shift`` SS hold
     - ``shift`` FF setup
     - ``shift`` FF hold
   * - ``u_lane0``
     - 337.9
     - 86.7
     - 586.6
     - 35.6
     - 5,684.9
     - 96.0
     - 5,815.2
     - 30.3
   * - ``u_lane1``
     - 425.0
     - 53.2
     - 650.1
     - 8.2
     - 5,560.0
     - 88.9
     - 5,736.6
     - 32.8
   * - ``u_lane2``
     - 300.9
     - 67.8
     - 579.7
     - 15.4
     - 5,426.7
     - 106.8
     - 5,685.3
     - 41.0
   * - ``u_lane3``
     - 212.9
     - 87.5
     - 534.9
     - 35.2
     - 5,313.1
     - 157.2
     - 5,624.3
     - 66.4
   * - ``u_lane4``
     - 186.6
     - 102.7
     - 532.2
     - 36.5
     - 5,728.5
     - 69.5
     - 5,835.2
     - 16.2
   * - ``u_lane5``
     - 409.0
     - 56.7
     - 639.3
     - 9.4
     - 5,421.1
     - 108.3
     - 5,685.4
     - 40.6
   * - ``u_lane6``
     - 371.5
     - 90.6
     - 621.0
     - 25.3
     - 5,220.1
     - 109.6
     - 5,611.2
     - 37.7
   * - ``u_lane7``
     - 295.7
     - 97.6
     - 579.6
     - 46.0
     - 5,063.2
     - 137.5
     - 5,533.6
     - 56.3

The hold figures at FF are the thinnest. ``u_lane1`` and ``u_lane5``, the second lane of each
carrier, hold by 8.2 ps and 9.4 ps on ``res_data`` into their collector's capture registers.

Pin order
=========

Lane
----

The lane's 230 signal pins are on M5 on its south edge, 0.336 um apart, with 1.68 um between
groups. The order is kept in flow/pss_lane.pins, which both levels read. In ``u_lane4`` to
``u_lane7`` the edge faces north, and the order still runs west to east.

.. list-table:: Lane pins, west to east, in the lane's own coordinates
   :header-rows: 1

   * - group
     - pins in order
     - first and last pin centre
   * - ring in
     - ``ring_i[0:31]``, ``ring_rst_n``, ``ring_clk``
     - x 18.060 to 29.148 um
   * - sample
     - ``rst_n``, ``smp_vld``, ``smp_first``, ``smp_data[0:11]``
     - x 30.828 to 35.532 um
   * - clock
     - ``clk``
     - x 37.212 um
   * - result
     - ``res_vld``, ``res_sop``, ``res_data[0:127]``
     - x 38.892 to 82.236 um
   * - status
     - ``cfg_ready``
     - x 83.916 um
   * - scan
     - ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - x 85.596 to 90.972 um
   * - ring out
     - ``ring_o[0:31]``
     - x 92.652 to 103.068 um

Top
---

The top's 377 signal pins are on its west edge, within the spine's part of it. They take every
second track of M4 and of M6, taken in turn from north to south, with 0.5 um between groups,
and the column is centred on the spine. The order is set by the top's floorplan script
(flow/top_floorplan.tcl).

.. list-table:: Top pins, north to south
   :header-rows: 1

   * - group
     - pins in order
     - first and last pin centre
   * - sample
     - ``s_valid``, ``s_ready``, ``s_data[0:95]``
     - y 115.452 to 110.096 um
   * - candidate
     - ``c_valid``, ``c_ready``, ``c_data[0:63]``
     - y 109.596 to 106.044 um
   * - clocks, resets
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``
     - y 105.488 to 105.276 um
   * - ring
     - ``ring_i[0:31]``, ``ring_o[0:31]``
     - y 104.720 to 101.264 um
   * - scan
     - ``scan_in[0:71]``, ``scan_out[0:71]``
     - y 100.764 to 92.944 um

Scan
====

The block has 72 scan chains, eight for the spine on bits 7:0 and eight for lane k on bits 8k+15
to 8k+8 of ``scan_in`` and ``scan_out``. In each group of eight, bits 6:0 are chains on ``clk``
and bit 7 is the chain on ``ring_clk``, so no chain mixes the two clocks. ``scan_en`` is 0 in the
``func`` mode and 1 in the ``shift`` mode, and it changes only while both clocks are stopped.

.. list-table::
   :header-rows: 1

   * - chains
     - bits of ``scan_in`` and ``scan_out``
     - clock
     - flops a chain
   * - spine, 0 to 6
     - 6:0
     - ``clk``
     - 648 or 649
   * - spine, 7
     - 7
     - ``ring_clk``
     - 688
   * - lane k, 0 to 6
     - 8k+14 to 8k+8
     - ``clk``
     - 648 or 649
   * - lane k, 7
     - 8k+15
     - ``ring_clk``
     - 80

The chains hold 42,178 flops, and 788 shift cycles flush all of them. Every chain inverts where
it passes a scan flop, because the kit's scan flop has only an inverted output, so a pattern must
follow the chain's netlist. ``make check-scan-shift`` traces every chain in both levels' netlists
and shifts patterns through all of them at once.

Power
=====

The block's supply pins are its M9 power straps, with M8 below them, and its signals use M1 to
M7. The straps are 1.6 um wide, VSS and VDD in turn every 3.57 um. The block uses the whole 3%
static drop of each rail internally, 2.5% at the top and 0.5% in each lane, so the chip must hold
the supply at the bumps. With each lane at its planned 25 mW, the top draws 203.7 mW and its
worst rail drops 1.61% (11.3 mV), as recorded in r07: the top routed on the r05 lane.

The block is fed from bumps at most 50 um apart on each rail. The bump lattice is centred on the
die with a step of 24.99 um in x and 25 um in y. VDD bumps stand where both indexes are even and
VSS bumps where both are odd, so each rail's bumps are 49.98 um apart in x and 50 um in y. Each
pad is 16 um wide and reaches the block as four points on each of the two M9 straps of its net
under it. flow/bumps.tcl, which the top's power-grid step runs, places them, and flow/bumps.toml
lists every feed point.

.. list-table:: Bump centres, die coordinates
   :header-rows: 1

   * - rail
     - bumps
     - x
     - y
   * - VDD
     - 40
     - 23.199 + 49.98 i um, i = 0 to 9
     - 16.72, 66.72, 116.72 and 166.72 um
   * - VSS
     - 40
     - 48.189 + 49.98 i um, i = 0 to 9
     - 41.72, 91.72, 141.72 and 191.72 um

A lane's power pins are its M6 straps, 16 a rail, which run east to west 5.4 um apart. Current
enters them only at the top's M7 stubs, seven along each strap, 17.28 um apart. In the lane's own
coordinates the stubs stand at x = 8.204 + 17.28 i um on VDD and x = 9.292 + 17.28 i um on VSS,
i = 0 to 6, and flow/power_stubs.toml lists all 112 points of each rail. The lane's own drop
analysis takes its sources only there, so a lane fed in any other way is outside its analysis.

Hand-off views
==============

``make handoff`` writes the views of both levels in six variants, ``frozen`` from the frozen
layouts (build/pss_lane and build/pss_top), ``eco`` from the late change (build/pss_lane_eco
and build/pss_top_eco), ``fast`` from the 1.25 GHz grade (build/pss_lane_fast and
build/pss_top_fast), ``revb`` from revision B (build/pss_lane_revb and build/pss_top_revb),
``b1`` from revision B1 (build/pss_lane_b1 and build/pss_top_b1) and ``revc`` from revision C
(build/pss_lane_revc and build/pss_top_revc). Each variant goes to build/handoff/VARIANT/pss_lane
and build/handoff/VARIANT/pss_top, and build/handoff/VARIANT/MANIFEST.txt lists every file with
its size and sha256. ``make handoff-frozen``, ``make handoff-eco``, ``make handoff-fast``,
``make handoff-revb``, ``make handoff-b1`` and ``make handoff-revc`` write one variant. Before
packing, each brings its layouts up to date, the frozen one with ``make LEVEL=pss_lane views
gds`` and ``make LEVEL=pss_top top-layout`` and the late change with ``make eco-lane eco-top``.
With ``HANDOFF_FROZEN_LAYOUTS`` or ``HANDOFF_ECO_LAYOUTS`` set empty, a variant takes the builds
as they stand.

The top's LEF, Liberty, SPEF and GDS are written for the hand-off, from the top's routed database
with the lane's Liberty views standing in for the lanes. The lane's files, the databases, the
netlists and the mode constraints are copies.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.odb``, ``LEVEL.def``
     - routed database in the layout tool's own format, and its DEF
   * - ``LEVEL.gds``
     - layout of the level, with the banks (``fakeram7_128x64``) in the lane and the lanes in the
       top as empty cells
   * - ``pss_top_chip.gds``
     - assembled layout of the top with the lane's GDS in all eight placements
   * - ``LEVEL.lef``
     - abstract with the signal pins, the supply pins (M6 straps for the lane, M9 for the top) and
       every used layer obstructed over the whole block
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in
       a session of its own corner
   * - ``LEVEL.v``
     - routed netlist without taps and fill cells
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - extracted parasitics, one file a corner, from the kit's single set of extraction rules, so
       the three differ only in rounding
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the ``func`` and ``shift`` modes, as signed off. The lane's source
       ``pss_lane_clocks.sdc`` and ``pss_lane_ports.sdc``, which come with them.

The timing models are written from constraints without a driving cell, because the model
generator folds the clock port's driver into every arc. They leave ``scan_en`` free, so they keep
the shift arcs through the clock gates and scan muxes, and the chip must hold ``scan_en`` by case
analysis. The SS models state a minimum ``clk`` period of 862.7 ps for the lane (r04 and r05:
the lane routed, and the bank abutment markers, section Timing views) and 870.4 ps for the top,
against 888.8 ps. The Liberty area of each level is the sum of its cell and macro areas (6,001
um² for the lane and 51,650 um² for the top), not its outline. The outlines, 121.176 by 86.94 um
and 521.208 by 208.44 um, are in the LEF.

The 1.25 GHz grade
==================

A second grade of both levels runs ``clk`` at 1.25 GHz (0.800 ns) with the released function:
the frozen RTL with the late change, synthesized and laid out from scratch (``make fast-lane
fast-top``, in build/pss_lane_fast and build/pss_top_fast, run r12). The chip's floorplan takes
either grade unchanged.

What does not change for the integrator:

- the outlines (lane 121.176 by 86.94 um, top 521.208 by 208.44 um), every pin's position, layer
  and order, the power straps and their feed points (flow/power_stubs.toml, flow/bumps.toml); the
  sign-off's frozen check holds ports, pins, pin order and outline to the 1.125 GHz layouts;
- ``ring_clk`` at 50 MHz, the shift mode at 10 ns, the resets and the scan chains;
- the top's port budgets, which stay in nanoseconds: sample port 400 ps, candidate port 445 ps,
  ring 8 ns;
- six cycles per offset, and three register stages from every lane's result to its summing
  register.

What differs:

- ``clk`` is 800 ps. The constraints of the grade are in constraints/fast/, generated from the
  1.125 GHz ones by scripts/fast_sdc.sh: the clock, and the bounds counted in it (the reset ports
  and the crossings between ``clk`` and ``ring_clk`` at 800 ps, ``scan_en`` at 8 ns).
- The lane's port budgets stay at 55% of the period outside the lane, now 440 ps in ``func``
  on ``clk`` (360 ps inside), 11 ns on ``ring_clk`` and 5.5 ns in ``shift``, at every corner.
- Cells of the SLVT flavour are used (7.5% of the lane's cells, 9.3% of the spine's, 7.7% of the
  whole), so the GDS and the lane's LEF carry SLVT implant layers; the lane's LEF adds them as
  obstructions over the whole outline and is otherwise the 1.125 GHz lane's, pin for pin.
- Timing is thinner: flat in all eight placements, setup +8.4 ps at SS and hold +7.2 ps at FF;
  the thinnest lane crossing is u_lane5's hold at FF, +11.6 ps. The SS timing models state a
  minimum ``clk`` period of 779.6 ps for the lane and 792.9 ps for the top.
- Power: the lane is 27.95 mW with its banks at 2.22 mW each (the specified 2 mW at 1.125 GHz,
  scaled to the clock), which the fast top's drop takes for each lane.
- ``make handoff`` writes the grade's views as the variant ``fast`` (build/handoff/fast), with the
  same files as the other variants and the grade's constraints.

Revision B
==========

Revision B is the next all-layer base of the 1.125 GHz design, laid out to take a metal-only
change after tape-out (``REVISION=b``, build/pss_lane_revb and build/pss_top_revb, signoff/
pss_lane_revb.toml and pss_top_revb.toml, run r16). Its function is the released one, the frozen
RTL with the late change, synthesized and laid out from scratch.

Nothing changes at the pins or the outline. The outlines, every pin's position, layer and order,
the power straps and their feed points, the clocks, resets, modes, port budgets and scan chains are
release 1.0's. The lane's sign-off holds its ports, pins, pin order and outline to release 1.0's
lane; the top's holds base layers, clock tree, ports, pins, pin order and outline to revision B's
base layout as released (build/pss_top_revb_base, whose DEF has the released checksum), which
kept release 1.0's ports, pins, pin order and outline (r16). The lane's insertion delay, which the top balances each lane's clock
pin against, is given by the lane's timing views as before.

What differs inside:

- Spare cells stand in clusters on a regular grid over each level's standard-cell area: 20
  clusters in the lane and 39 in the top, in the spine, beside the lane pins on both sides of the
  boundary, at both ends of the spine and up every channel. Each cluster holds 24 gates of 19
  library cells, two ``clk`` flops (``SDFHx1_ASAP7_75t_R``) and a tie cell; 2 ``ring_clk`` flops
  stand beside the lane's register block, and 28 beside the spine's ring relays and node 0. The
  mix, grid and bounds are in the specification, section Spare cells, and runs/pictures/
  r16_pss_lane_revb_spares.png and r16_pss_top_revb_spares.png show where they are.
- Far fewer hold buffers: 61 in the lane (release 1.0 638) and 262 in the spine (3,910), because
  the scan chains keep each clock gate's flops together, the collectors' paired clock gates
  share a leaf, and the repair pads only ends that miss its margin (r15).

A metal-only change uses the spares as follows. Every spare has its inputs tied to its cluster's
``TIELOx1_ASAP7_75t_R`` (net ``spare_cN_low``) and its outputs open, and is marked do-not-touch,
so no repair moves, sizes or removes it. The change takes the nearest spare of the library cell it
needs, moves its inputs from the tie net to the nets it must read, and connects its output. A flop
is taken on the clock it needs, so the clock tree is never touched; the spare flops are off the
scan chains. Only the changed nets are routed again, and the frozen check with ``base_layers``,
``clock_tree``, ``pins``, ``pin_order`` and ``outline`` against revision B's DEF shows that the
base layers are unchanged. ``make revb-trial`` is such a change, made on copies of both levels
and checked this way (r17); the ECO stage of the late change (flow/eco.tcl) matches spares by
function, drive and pins in the same way.

``make handoff`` writes revision B's views as the variant ``revb`` (build/handoff/revb), with the
same files as the other variants.

Revision B1
===========

Revision B1 is a metal-only change on revision B (``REVISION=b1``, build/pss_lane_b1 and
build/pss_top_b1, signoff/pss_lane_b1.toml and pss_top_b1.toml, run r20). It adds lane CONFIG
bit 2 ``mute`` for the two-antenna configuration, keeps offsets whose best sum is 0 out of the
peak lists, and raises both VERSION values. The specification and the interface specification,
sections Revision B1, give the function.

.. list-table:: Register changes
   :header-rows: 1

   * - register
     - revision B
     - revision B1
   * - lane VERSION (0x000)
     - 0x0101
     - 0x0102
   * - lane CONFIG (0x001)
     - bits 1:0 ``part_shift``, bits 15:2 read 0
     - bits 1:0 ``part_shift``, bit 2 ``mute``, bits 15:3 read 0
   * - node 0 VERSION (0x000)
     - 0x0100
     - 0x0101

Pins, outlines, port budgets, clocks, resets, modes, power straps and feed points are revision
B's. The lane's abstract (LEF) is revision B's byte for byte, and the lane's timing views differ
only inside. Sign-off's frozen check holds base layers, clock tree, pins, pin order and outline
against revision B's final DEF at both levels.

Only metal and via masks change. ``make b1-masks`` compares each level's GDS and the assembled
chip with revision B's, layer by layer, and fails on any other layer:

.. list-table:: Masks that revision B1 needs
   :header-rows: 1

   * - scope
     - layers that differ
     - lowest metal
   * - lane
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
     - M2
   * - top level, the lanes' contents aside
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
     - M2
   * - assembled chip
     - the same 12 layers
     - M2

M1, V0 and every base layer are unchanged, so the masks that B1 needs are V1 to M7.

The change took 31 spares in each lane (two ``ring_clk`` flops, two ``clk`` flops and 27 gates)
and, on revision B's top with the mend of STATUS busy (section STATUS busy), 62 gates in the
spine: 29 for its function and 33 that pad the hold of the inputs on ``ring_clk``, which timed
flat needed (r25). What is left is the next change's budget, reported by
``make check-spares-b1``: 511 spares in the lane (2.63% of its cells) and 1,009 in the spine
(4.45%, after the mend's 10 and B1's 62), with 38 and 77 ``clk`` flops. The lane's two
``ring_clk`` spare flops are used, so a later change on the lane's ring side, in its register
block, needs a new base; the spine has 26 ``ring_clk`` spare flops left. Each flop taken into
function is on a scan chain of its own clock. Against revision B's released masks, B1's top now
holds the mend's metal as well as B1's.

``make handoff`` writes B1's views as the variant ``b1`` (build/handoff/b1), with the same 29
files as the other variants.

Revision C
==========

Revision C is the next all-layer revision after B1 (``REVISION=c``, build/pss_lane_revc and
build/pss_top_revc, signoff/pss_lane_revc.toml and pss_top_revc.toml, run r24). Its function and
registers are B1's, VERSION values included, so software cannot tell the two apart; its RTL stops a
muted lane's datapath slot by slot and gates the clocks that B1 ran in every cycle (the
specification, section Revision C).

Nothing changes at the pins or the outline. The outlines, every pin's position, layer and order,
the power straps and feed points, clocks, resets, modes, port budgets and scan chains are revision
B's, and the sign-off's frozen check holds ports, pins, pin order and outline to revision B's final
DEF at both levels. The lane's clock insertion, which the top balances each lane's clock pin
against, is given by the lane's timing views as before: 232 ps mean at SS (revision B 232 ps).

.. list-table:: Power for the chip's budget, on the locked workload at TT
   :header-rows: 1

   * - figure
     - revision B1
     - revision C
   * - lane standard cells, active (sign-off)
     - 9.137 mW
     - 8.007 mW (own power run 8.073 mW)
   * - lane standard cells, muted (own power run; B1 active 9.233 mW there)
     - 6.159 mW
     - 0.907 mW
   * - lane with eight banks at 2 mW, as the top counts it
     - 25.2 mW (counted as 25.0)
     - 24.1 mW
   * - spine standard cells
     - 3.728 mW
     - 3.107 mW
   * - chip, all eight lanes active (own power run, 64 banks at 2 mW)
     - 205.6 mW
     - 195.7 mW
   * - chip, two antennas (two lanes of each carrier muted)
     - 193.3 mW
     - 167.0 mW

The banks' own power falls too, since each bank's clock now reaches it only at its accesses, but
the bank model's Liberty view charges every clock edge whatever ``ce_in`` is, so that figure (the
lane's banks at 7.0 mW in Liberty terms against 25.4 mW in B1) is an estimate and is not counted
above.

Spares are laid out as revision B's, with the mix corrected by what B1 took: two AO32x1 and two
AND3x1 in every cluster, a BUFx8 beside the BUFx4 in the spine's, and three pairs of ``ring_clk``
spare flops in the lane. ``make own-checks-revc`` checks them (586 in the lane, 3.11% of its cells, and 1,200 in the spine, 5.23%, every kind within its bound). A metal fix that adds
a register inside a gated group needs an AO22 loop to hold it, since spare flops are on the free
clock.

``make handoff`` writes C's views as the variant ``revc`` (build/handoff/revc), with the same 29
files as the other variants.

STATUS busy
===========

Node 0's STATUS busy (bit 0) is set by the first beat of a search. The tops of releases 1.0 to
1.3 set it at the launch, so with them a configuration written once busy has read 1 can join a
search whose first beat comes late. Every variant's top in this tree sets it by the first beat
(run r25): the ingress keeps the launched flag and a second one, started, from the first beat to
the end of the drain; node 0 reads started as busy, pending reads 1 until then, and the launched
flag refuses every START until the drain ends, after a ring reset alone too. Software that
follows the interface specification's sequence needs no change.

- Release 1.0, the late change, the 1.25 GHz grade and revision C are laid out again from their
  RTL; their pins, outlines and budgets are unchanged, and the frozen checks of the grade and of
  revisions B and C hold them.
- Revision B keeps its released base layers: its top takes the mend as a metal-only change from
  ten spares of the spine (the specification, section STATUS busy in revision B), and only V1 to
  M7 change, lowest metal M2 (``make revb-busy-masks``). Revision B1 is made on that top, so its
  masks against revision B's released ones are B1's and the mend's.
- The lanes are not changed, and their hand-off files equal their earlier builds.

Open items
==========

The chip takes over these items of the block. None is on the sign-off's pending list, which is
empty; they are listed in the README and in the run records.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - lane power and static drop
     - The lane's own run gives 50.5 mW with each bank counted at its Liberty power plus the
       specified 2 mW, and a static drop of 0.344% against its 0.5% share (r08). With each bank
       at 2 mW the lane is 25.1 mW, which the top's power and drop figures take for each lane.
   * - lane bench and the sign-off simulator
     - The sign-off command's gate-level simulation does not evaluate netlist gates again after a
       write from a class method. The lane bench drives its sample pins from a module process for
       that reason; its other inputs are still written from the class, which is safe only while
       each feeds its first register without a gate (r08).
   * - bank views
     - The banks have a single typical Liberty view, so every timing figure that depends on them,
       in the Liberty models included, is an estimate with a 10% derate. They have no layout, and
       every GDS of the hand-off leaves them empty.
   * - DRC and antennas
     - The top's DRC ran on 223 of the die's 1,113 windows, with no marker outside the classes
       that stock blocks break (r07: the top routed on the r05 lane). The kit has no antenna
       rules, so no antenna check was made.
   * - surviving mutants
     - Four mutants of the top and one of the lane pass every bench. None changes a port under an
       input that the specification allows, or it cannot be reached from the top (r07: the top
       routed on the r05 lane, section Surviving mutants).
   * - timing models
     - The model generator leaves out exceptions with ``-through`` or ``-to``, which drops the
       bounds on the crossings between ``clk`` and ``ring_clk``, so the models can be tighter
       than the sign-off.
   * - constraints
     - Every mode file sources the sign-off command's helper /opt/signoff/sdc.tcl for the mean
       clock arrival of the port budgets. A chip without it must replace those reference pins.
   * - late change
     - The ``eco`` variant holds the patched lane in all eight placements of the frozen top
       layout. It signs off at both levels (``pss_lane_eco`` and ``pss_top_eco``,
       run r10), and ``make check-flat-timing-eco`` times it flat in all eight placements in the
       same way as the frozen layouts.
