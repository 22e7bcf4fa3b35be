===================================================
r17: a metal-only change on revision B, as a trial
===================================================

The spare plan was tried before release on copies of revision B's routed lane and top (r16's
builds), in build/revb_trial, by ``make revb-trial`` (flow/spare_trial.tcl). At each level the
change takes four spares: an AND2 gate and a ``clk`` flop that register the AND of two existing
registers, a ``ring_clk`` flop that registers a ring register again, and a buffer put in front of
the register data input with the least hold slack at FF. Each spare is the one of its kind nearest
the cells that it serves. Only the touched nets lose their wires. They are routed again by the
incremental global route and the detailed router, and nothing is placed, sized or moved. The
change is not part of any release.

.. list-table::
   :header-rows: 1

   * - level
     - gate and ``clk`` flop
     - ``ring_clk`` flop
     - hold buffer
   * - lane
     - ``spare_c3_gate10`` (AND2x2) on ``u_result.res_vld_q`` and ``res_sop_q``, into
       ``spare_c3_flop1``
     - ``spare_c4_flop3`` on ``u_regs.ring_out_q[9]``
     - ``spare_c3_gate3`` (BUFx2) before ``ring_rst_n_q``: hold at FF from +8.5 to +20.2 ps
   * - top
     - ``spare_c17_gate10`` on ``u_collect0.sum_vld_q`` and ``pick_vld_q``, into
       ``spare_c17_flop1``
     - ``spare_c1_flop3`` on ``u_ring_spine.to_lane_q[229]``
     - ``spare_c12_gate4`` before ``u_ring_spine.in_q[22]``: hold at FF from +6.5 to +33.1 ps

Both levels were then judged by ``signoff run --only frozen,routing`` with the configurations in
signoff/trial/, whose ``[frozen]`` keeps base layers, clock tree, pins, pin order and outline
against revision B's final DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - frozen: base layers, clock tree, pins, pin order, outline
     - pass, 0 changes each
     - pass, 0 changes each
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 8
     - 9
   * - routing: opens, shorts, rule violations, router markers
     - 0, 0, 0, 0 (21,694 nets)
     - 0, 0, 0, 0 (23,885 nets)
   * - verdict
     - SIGNOFF PARTIAL, 2 of 2 passed
     - SIGNOFF PARTIAL, 2 of 2 passed

The change found every spare it needed in the nearest cluster of the right kind, used it without
moving a cell, and routed clean in the metal layers alone. At both levels a ``ring_clk`` flop stood
beside the ring logic, so a ring-side fix needs no new crossing, and the repair's own buffer cell
served as a hold buffer. Nothing in the plan had to change.

Not run on the trial: timing, equivalence and the decks, since the change itself is arbitrary
logic that drives nothing. The hold figures above are the layout tool's, on its own extraction.
The excerpts are runs/excerpts/r17_lane_trial.txt and r17_top_trial.txt.
