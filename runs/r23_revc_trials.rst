===================================================
r23: revision C's lane, trial layouts against power
===================================================

Revision C's first RTL (commit b44b5ea) was laid out in scratch build folders
(``make REVISION=c LEVEL=pss_lane BUILD=build/try_c_*``), each through views in about a minute,
and its power taken by the sign-off's own power run alone (``signoff run --only power`` on a copy
of signoff/pss_lane_revc.toml that names the scratch build). Each trial changed one thing that the
earlier ones pointed at. The figures are the lane's standard cells on the locked workload at TT,
``power_mw - macro_power_mw``, against revision B1's 9.137 mW (r22).

Bank clocks
===========

The flow hangs each bank's clock on a buffer beside it, fed from the point of the register tree
that leaves the planned lead of 80 ps. With C's bank clock gates in the macros' clock nets, the
first build stopped with the banks not on ``clk``, so flow/cts.tcl now takes a bank's own gate off
the net during the tree and hangs it where the buffer stood. An ICGx1 there fed from a BUFx4 tap put
the banks 103 ps after the registers (lead -103 ps), and hold repair added 4,062 buffers. A buffer
ahead of the gate gave a lead of -45 ps and 1,210 buffers. The gate sized up to ICGx4 on its own,
with the tap taken 150 ps ahead of the target (the root buffer), gave a lead of 81 to 92 ps, 81 hold
buffers, setup +31.1 ps and hold +8.7 ps. That is the flow's setting for C.

Trials
======

.. list-table:: Trial layouts of revision C's lane (scratch builds, commit b44b5ea plus each change)
   :header-rows: 1

   * - trial
     - change
     - standard cells (mW)
     - setup at SS, hold at FF (ps)
   * - base
     - b44b5ea's RTL, bank gates as above
     - 8.177
     - +31.1, +8.7
   * - E1
     - tree buffers BUFx4 and BUFx8 only (no BUFx12f leaves)
     - 8.130
     - +27.3, +9.1
   * - E2
     - the correlator's three sign registers a tap, as B1, in place of C8's two and a four-way
       selection
     - 8.100
     - +27.9, +9.0
   * - E3
     - no gate above the datapath's gates (C7 left out)
     - 8.231
     - +33.2, +8.4
   * - E4
     - E2 with E1's tree in RVT buffers
     - 8.106
     - +30.7, +6.0
   * - E4b
     - E2 with E1's tree
     - 8.033
     - +34.4, +6.9
   * - E5
     - E4b with one gate for the combine's stages 2 to 7 in place of six
     - 8.077
     - +31.3, +7.5
   * - E6
     - E4b without the gate above the datapath's gates (commit cd62a5f's RTL less C7)
     - 7.968
     - +35.7, +8.0
   * - E7
     - E6 with the usual tree buffers (BUFx4, BUFx8 and BUFx12f)
     - 8.006
     - +32.7, +4.4

C8 lost: its four-way selection drew 0.19 mW more in logic than the 64 registers that it saved
(the terms are the same values, so the difference is the selection's own nodes). C7 looked worth
0.05 mW against the first RTL (E3), but with E4b's changes it cost 0.07 mW (E6), and it put the
lane's mean register clock at 296 ps at SS against 224 ps in revision B, 268 ps in E6 and 219 ps in
E7. One gate for the combine's late stages drew 0.04 mW more than a gate a stage, whose small trees
are no dearer than the one large tree. RVT tree buffers needed more of them. The first full
build kept C7 and the BUFx4 and BUFx8 tree (commit cd62a5f, 8.051 mW), and its top then failed
flat hold (r24). Revision C is E7: B1's sign registers, a gate a stage, no gate above the
datapath's gates and the usual tree (commit 53c8b6b), which keeps the lane's clock insertion at
revision B's.

Where the plan's estimate fell short
====================================

The plan estimated 1.33 mW (section Revision C of the specification); the trials reached 1.13 mW.

.. list-table:: Lane, revision B1 (r22) against the base trial, by unit (mW)
   :header-rows: 1

   * - unit
     - B1
     - C base trial
   * - correlator (registers, logic)
     - 3.667 (1.736, 1.904)
     - 3.630 (1.554, 2.069)
   * - combine
     - 2.841
     - 2.361
   * - clock tree (above the gates)
     - 1.367 (0.570)
     - 1.196 (0.288)
   * - magnitude, control, delay line, result
     - 0.403, 0.247, 0.120, 0.117
     - 0.352, 0.172, 0.105, 0.090

C8's 0.16 mW was a loss of 0.08 mW, and C2 and C7 cost their own branch buffers (0.069 mW for the
gate above alone), so the tree shrank by 0.17 mW where the plan counted more. The remaining causes
are the correlator's work in every cycle of a slot (0.778 of the workload) and its adder stage,
which has about 44 ps of slack and no room for a decode of the signs from the stage tag, and the
flops' own clock pins (3.18 mW of internal power in 4,859 flops).
