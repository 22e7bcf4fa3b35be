===========================================================
r24: revision C built and signed off at both levels
===========================================================

Revision C (``REVISION=c``) was built from its sources with ``make revc-lane revc-top`` and both
levels signed off whole with ``--record``: the lane at commit 53c8b6b, the top at commit f97d207
(the lane unchanged since). Every own check of revision B then ran on C with
``make own-checks-revc``, with the spare check on C's mix and the muted lane's power, and C's
benches and hand-made mutants with ``make c-bench c-bench-b1 c-bench-revb c-mutants``.

Builds that decided something
=============================

The first build of C's lane (commit cd62a5f, with the gate above the datapath's gates) signed off
at 8.051 mW of standard cells. Timed flat with its top, the lane's clock insertion of 319 ps at SS
(revision B 232 ps) had the top's tree pad the spine to match, and at FF the spine's sample and
ring port registers and the collectors' capture registers came 15 ps nearer hold than the top's
views showed: flat hold -14.7 ps at FF. Without the gate the lane's insertion is 232 ps, as
revision B's, and its power fell to 8.007 mW (r23, trial E7), so the gate was taken out
(commit 53c8b6b).

With that lane, flat hold at FF was still -7.6 ps (ring inputs), -3.9 ps across u_lane5's boundary
(result registers into the collectors) and -14.7 ps at the sample inputs in an earlier build. A
hold margin of 25 ps in the top's repair left -0.5 ps, and 30 ps passed, but padded every end
below 30 ps (4,916 hold buffers). The top's repair steps now read constraints/revc_top_hold.sdc,
which raises only those registers' hold uncertainty to 30 ps (2,588 hold buffers), and flat timing
passes (commit f97d207).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - lane (``pss_lane_revc``)
     - top (``pss_top_revc``)
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (levels reads the lane's PASS)
   * - setup at SS, hold at FF (sign-off)
     - +35.0 ps, +5.6 ps (B1 +30.5, +3.9)
     - +33.4 ps, +3.4 ps (B1 +28.0, +7.1)
   * - standard cells on the workload at TT
     - 8.007 mW (B1 9.137 mW), limit 8.20 mW
     - 3.107 mW (B1 3.728 mW), limit 3.73 mW
   * - total power
     - 31.0 mW in its own run (banks at Liberty plus 2 mW)
     - 195.9 mW with each lane at 24.1 mW, limit 197.4 mW
   * - static IR drop
     - 0.191% (share 0.5%)
     - 1.556% (share 2.5%)
   * - cells
     - 16,947 synthesized, 18,817 placed; 163 hold buffers
     - spine 15,242 synthesized, 22,956 placed; 2,588 hold buffers (revision B 262)
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - global route
     - 2 tracks over the adjusted capacity at the end
     - 2,702 tracks over the adjusted capacity, no edge short (revision B 640); routed clean

Power by group, lane
====================

.. list-table:: Lane on the locked workload at TT (mW), from each sign-off's power run
   :header-rows: 1

   * - group
     - revision B1 (r21)
     - revision C (r24)
   * - clock
     - 1.548
     - 1.309
   * - sequential
     - 4.507
     - 3.981
   * - combinational
     - 3.082
     - 2.717
   * - standard cells
     - 9.137
     - 8.007
   * - banks (Liberty plus 2 mW each, an estimate)
     - 41.387
     - 23.007

.. list-table:: Lane by unit (mW), scripts/power_breakdown.py
   :header-rows: 1

   * - unit
     - revision B1
     - revision C
   * - correlator
     - 3.667
     - 3.453
   * - combine
     - 2.841
     - 2.361
   * - clock tree (of it above the gates)
     - 1.367 (0.570)
     - 1.242 (0.397)
   * - magnitude
     - 0.403
     - 0.351
   * - control
     - 0.247
     - 0.156
   * - delay line
     - 0.120
     - 0.084
   * - result
     - 0.117
     - 0.090
   * - spares, ports, register block
     - 0.166
     - 0.157

.. list-table:: Spine by unit (mW)
   :header-rows: 1

   * - unit
     - revision B1
     - revision C
   * - clock tree (of it above the gates)
     - 1.347 (1.204)
     - 1.476 (1.324)
   * - ingress
     - 0.542
     - 0.502
   * - fan-out
     - 0.500
     - 0.240
   * - candidate port (egress)
     - 0.281
     - 0.027
   * - collectors
     - 0.585
     - 0.582
   * - spares, ring spine, peak lists, resets
     - 0.259
     - 0.258
   * - standard cells
     - 3.728
     - 3.107

The spine's clock tree above its gates drew 0.12 mW more than B1's, though it drives 468
registers directly where B1's drove 756; the gated stages' own gates and trees account for part of
it, and the rest was not taken apart. The full tables are r24/pss_lane_revc_power.rst and
r24/pss_top_revc_power.rst, generated as r22's.

Own checks
==========

``make own-checks-revc`` passes every check (excerpt in excerpts/r24_own_checks.txt):

.. list-table::
   :header-rows: 1

   * - check
     - revision C
     - revision B (r16) and release 1.0
   * - flat timing, all eight placements
     - setup +32.8 ps at SS, hold +2.9 ps at FF; across a lane boundary hold +4.2 ps (u_lane1)
     - B +25.7, +7.6, +8.3 ps
   * - lane clock at SS: largest insertion, skew
     - 245.4 ps, 25.6 ps
     - B 242.0, 17.5 ps; 1.0 243.4 ps
   * - spine clock at SS: largest insertion, skew
     - 455.7 ps, 53.9 ps
     - B 436.1, 57.7 ps; 1.0 skew 33.9 ps
   * - clock slew, worst pin of the tree at SS
     - lane 118.0 ps, spine 75.1 ps
     - B 89.0, 59.6 ps
   * - muted lane's standard cells (own power run)
     - 0.907 mW, 0.112 of the active 8.073 mW (at most 1/3); B1 on the same activity 6.159 and
       9.233 mW
     -
   * - chip, two antennas against all eight active
     - 167.0 mW against 195.7 mW (B1 193.3, 205.6 mW), with 64 banks at 2 mW
     -
   * - spares
     - lane 586 (3.11%), top 1,200 (5.23%); every kind within its bound; lane ``ring_clk`` flops
       6 at 11.8 um (bound 30)
     - B lane 542, top 1,081
   * - scan
     - lane 8 chains of 82 to 685 flops, top 72 chains of 82 to 688; every chain shifts
     -
   * - result latency, SLVT, four-state reset, gate-level workload
     - 3 stages in all eight lanes; 0%; no unknown output; 200 offsets checked
     -

C's benches (``make c-bench c-bench-b1 c-bench-revb``): the lane bench's 12 runs take 1.54 s and
the top's 12 take 18.0 s in Verilator (limit 40 s each), all passing with the lane check bound in,
and the muted workload passes in the event simulator. ``cfgpair``, which also runs an unmuted, a muted and an unmuted search back to back with random
gaps and drops four early flagged samples at the boundaries (review finding RC10), passes on B1's
RTL. On revision
B's RTL with revision B's VERSION values, lane ``mutewrite`` and ``muteregs`` fail at the CONFIG
read-back, ``mutefirst`` and ``muteafter`` at offset 0 of the muted search, top ``ties`` at the
offset of metric 0, ``resets``, ``ring`` and ``mute`` at the lane CONFIG read-back and
``midsearch`` at the sums with a muted lane. Lane ``workload`` and ``resets`` and top ``shifts`` and
``shiftwrite`` changed only in their VERSION values in B1 and pass on revision B. ``make
c-mutants`` kills all 16 hand-made mutants (c/mutants/README.rst).

Mutants
=======

The sign-off's mutants on C's RTL leave two survivors in the lane. Mutant 26 (the ring reset of
``u_regs.shift_hold_q`` stuck off) is revision B's, analysed in r10. Mutant 104 (``~mute`` stuck at
1 in the delay line's shift, so the delay line shifts for a muted slot) changes power alone: a
muted slot's window reaches only its own offsets, whose beats are forced to 0, and the next
search's offsets below 0. The lane bench that the sign-off runs sees only ports and can't catch it;
the lane check, bound into the project's lane runs, catches exactly this change as the hand-made
mutant ``delay_gate_muted`` (``make c-mutants``, 16 of 16 killed). The top leaves two, 4 and 96, which are r07's top 2 (lane 4's overrun status acknowledge synchronizer stuck at 0) and top 96 (lane 3's result valid stuck high out of reset), analysed there.

What was not checked
====================

The banks' own power saving rests on the bank model's Liberty view and is an estimate. The muted
lane's figures come from the project's own power run, on C's final netlist and TT parasitics with
the activity of the gate-level workload run, with and without ``mute``, not from the sign-off.
Flat hold at FF is +2.9 ps, thinner than revision B's +7.6 ps.
