=====================================================
r15: hold buffers of release 1.0 by cause, and fixes
=====================================================

Release 1.0's routed top carries 3,910 hold buffers, 17% of the spine's 23,387 cells, and its lane
638. Before revision B was laid out, both routed levels of run r13's build (the same layout as
r10's) were read with ``make hold-classes``. It follows every buffer named ``hold*`` to its
nearest endpoint, classes the worst hold path through it, and reports, for each class, the launch
and capture clock paths, where they part, the derate on the part below the common pin, the
reconvergence credit, the uncertainty, the registers' distance, and the slack with and without the
buffers, at FF on the flow's constraints.

Release 1.0
===========

.. list-table::
   :header-rows: 1

   * - level
     - class
     - buffers (tree stage, route stage)
     - pairs
     - clock skew, median
     - slack without the buffers, median
   * - top
     - lane-to-spine crossing (``res_data`` to ``capture_q``)
     - 1,386 (24, 1,362)
     - 507
     - 143 ps
     - +20.6 ps
   * - top
     - scan shift
     - 1,593 (796, 797)
     - 1,086
     - 35 ps
     - +7.9 ps
   * - top
     - collectors' stages (``capture_q`` to ``carry_q``)
     - 502 (229, 273)
     - 407
     - 35 ps
     - +22.6 ps
   * - top
     - ring relays (``ring_i`` to ``in_q``)
     - 58 (40, 18)
     - 32
     - 25 ps
     - -5.3 ps
   * - top
     - rest (sample and candidate ports, a few gated hops)
     - 371 (189, 182)
     - 179
     - 34 ps
     - +25.6 ps
   * - lane
     - scan shift
     - 608 (332, 276)
     - 557
     - 19 ps
     - +8.3 ps
   * - lane
     - lane boundary (input ports)
     - 29 (15, 14)
     - 16
     - 14 ps
     - -2.2 ps
   * - lane
     - bank inputs, ring, rest
     - 0, 0, 1
     - 1
     -
     -

Three causes stand out.

The repair padded ends that already met hold. At the top, the global-route repair found 167 ends
under its 10 ps margin, the worst at -0.03 ps, and added 2,564 buffers and resized 647 cells,
ending at +11.1 ps. Without its own buffers, every crossing pair and every collector pair meets
hold by the median figures above, and 913 of the 1,086 scan pairs do. The repair keeps slack in
hand at ends that meet the margin unless it is told not to.

Scan hops join registers behind different clock gates. The chains were stitched by location
alone, so that 2,105 of the top's 5,218 hops and 772 of the lane's 4,611 joined two gated
branches. Their clock paths part high in the tree (at ``clkbuf_2_0_0_clk`` and level 5 and 6
buffers in the top, at the root buffer in the lane), with 105 to 123 ps below the common pin at
the top and 83 to 97 ps in the lane. The derate on that part costs 9 to 11.5 ps, and the skew 19
to 35 ps, against a flop-to-flop hop of 1.5 um with no logic.

The collectors' capture and carry registers are clocked through two gates, ``u_capture_gate``
and ``u_carry_gate``, whose clock paths part at ``clkbuf_2_0_0_clk``, with 167 and 194 ps below it
(18 ps of derate spread). The two registers of a bit are 18.8 um apart, and nothing lies between
them.

The ring relays and the rest are ports. ``ring_i``, ``s_data``, ``s_valid`` and ``c_ready`` have a
minimum input delay of 0, counted from the registers' mean clock arrival, and their capture
registers are clocked 25 to 33 ps after it, at the ends of the spine, so they need real padding.
The lane's input ports are the same case at the lane's edge.

Fixes in revision B
===================

Each fix is a setting of ``REVISION=b`` only (flow/revb.mk):

- Repair pads only ends that miss its margin (``FLOW_HOLD_MISSED_ONLY``, repair's
  ``-hold_missed_only``), at the tree and global-route stages of both levels. The 10 ps margin
  stays, because the lane's hold inside the top is a few ps worse than alone.
- Scan chains keep the flops behind one clock gate together (``FLOW_SCAN_ORDER = gate``). Each
  chain still takes the same strip of the level and the same serpentine, so hops stay short and
  chain lengths are unchanged.
- Each lane's carry gate is moved onto the leaf net of its capture gate right after the tree is
  built (``FLOW_CTS_PAIRED_GATES``), so the two registers of a bit share their clock down to that
  leaf. Eight pairs at each collector.

Useful skew was not needed for a register class. The port classes are limited by their budgets
(0 ps of hold at the port), and are expected to stay at about one or two buffers for each input
bit whose register is clocked after the ports' reference.

Result
======

Revision B's lane and top, each laid out three times (a with spares only, b and c with the fixes;
c differs from b only in the top's choice of ``ring_clk`` spare sites):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - revision B, spares only (a)
     - revision B (c)
     - expected
   * - top, crossing
     - 1,386
     - 1,655 in all
     - 2
     - under 5
   * - top, collectors' stages
     - 502
     -
     - 0
     - 0
   * - top, scan shift
     - 1,593
     -
     - 48 (26 pairs; 144 hops between gates)
     - at most the hops between gates
   * - top, ring relays
     - 58
     -
     - 34 (32 pairs)
     - about one a ``ring_i`` bit (32)
   * - top, rest
     - 371
     -
     - 178 (59 pairs, 55 of them sample and candidate ports)
     - port bits only
   * - top, total
     - 3,910
     - 1,655
     - 262
     -
   * - lane, scan shift
     - 608
     - 652 in all
     - 30 (16 pairs; 52 hops between gates)
     - at most the hops between gates
   * - lane, lane boundary
     - 29
     -
     - 31 (15 pairs)
     - port bits only
   * - lane, total
     - 638
     - 652
     - 61
     -

Every class reaches its expected count. The register-to-register classes inside one clock of
one level (collectors' stages, and scan shift apart from the hops between gated branches, which
a chain must have) need no buffers. The remaining buffers pad ports whose budgets give no hold
margin, so they can only be removed by moving those registers' clocks, which the tree builder
does not take, or by changing the budgets, which are the specification's.

The full class reports are in ``runs/excerpts/r15_*_hold_classes_*.txt``. Run b's top had 381
buffers (139 of them on crossings that the global-route repair saw short and that met hold once
routed); run c's 262 are the ones signed off in r16.
