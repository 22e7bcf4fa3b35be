====
Runs
====

One row per layout run that decided something. Slack is at the SS corner for setup and the FF
corner for hold, in ps, with 5% OCV and the 27 ps and 8 ps uncertainties in. Area is the standard
cell area without taps, in um². A run's record is the .rst file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - `r01 <r01_lane_width.rst>`_
     - 9d3f51d
     - lane, width 3
     - global placement
     - +30.8
     - 0
     - -6.5
     - 0
     - not routed
     - 2,587
   * - `r02 <r01_lane_width.rst>`_
     - a37d331
     - lane, width 4
     - global placement
     - +44.1
     - 0
     - -6.4
     - 0
     - not routed
     - 2,733
   * - `r03 <r03_top_placed.rst>`_
     - f94f8d6
     - top on the placed lane's abstract
     - global placement
     - +45.2
     - 0
     - +6.2
     - 0
     - not routed
     - 3,139
   * - `r04 <r04_lane_routed.rst>`_
     - 773c859
     - lane
     - routed, whole sign-off FAIL (routing)
     - +28.5
     - 0
     - +7.5
     - 0
     - 6
     - 3,253.5
   * - `r05 <r04_lane_routed.rst>`_
     - fad4b12
     - lane
     - routed, whole sign-off OPEN (tool items)
     - +35.1
     - 0
     - +9.8
     - 0
     - 0
     - 3,249.4
   * - `r06 <r06_top_signoff.rst>`_
     - 6bab199
     - top on r04 views
     - routed, whole sign-off FAIL
     - +41.9
     - 0
     - +8.6
     - 488 tracks
     - 0
     - 3,693.2
   * - `r07 <r07_top_routed.rst>`_
     - 6bab199
     - top on r05 views
     - routed, every sign-off check passes but levels (open on the lane)
     - +30.6
     - 0
     - +9.4
     - 1 track
     - 0 router markers
     - 3,639.4
   * - `r08 <r08_lane_gatesim.rst>`_
     - 1017147
     - lane r05, bench changed
     - gatesim, power and IR drop pass (50.5 mW, 0.344%)
     - as r05
     - 0
     - as r05
     - 0
     - as r05
     - 3,249.4
   * - `r09 <r09_clean_signoff.rst>`_
     - 9a176b2
     - both, make signoff from a clean clone
     - lane OPEN (gatesim, power, ir), top OPEN (levels), own checks pass
     - +35.1 / +30.6
     - 0
     - +9.8 / +9.4
     - 0
     - 0 router markers, DRC pass
     - 3,249.4 / 3,639.4
   * - `r10 <r10_clean_signoff.rst>`_
     - 3d9ac91
     - both, frozen and ECO, make signoff from a clean clone
     - SIGNOFF PASS at pss_lane, pss_top, pss_lane_eco and pss_top_eco; own checks pass
     - +35.1 / +30.6 (ECO lane +35.1)
     - 0
     - +9.8 / +9.4 (ECO lane +9.8)
     - 0
     - 0 router markers, DRC pass
     - 3,249.4 / 3,639.4 (ECO lane 3,266.5)
   * - `r11 <r11_release.rst>`_
     - 3d9ac91
     - both, frozen and ECO, release runs on r10's build
     - signoff run --release: SIGNOFF PASS at all four configurations
     - as r10
     - 0
     - as r10
     - 0
     - as r10
     - as r10
   * - `r12 <r12_fast_grade.rst>`_
     - f57759b
     - both, 1.25 GHz grade (0.800 ns), built from scratch
     - SIGNOFF PASS at pss_lane_fast and pss_top_fast; own checks of the grade pass
     - +22.8 / +19.2
     - 0
     - +9.8 / +9.5
     - lane 1, top 2,003 over the adjusted capacity (all with free tracks)
     - 0 router markers, DRC pass
     - 3,322.4 / 3,571.3
   * - `r13 <r13_clean_signoff.rst>`_
     - bdc2116
     - both grades, frozen, ECO and 1.25 GHz, make signoff from a clean clone (186 minutes)
     - SIGNOFF PASS at all six configurations; own checks of both grades pass
     - as r10 and r12
     - 0
     - as r10 and r12
     - as r10 and r12
     - 0 router markers, DRC pass
     - as r10 and r12
   * - `r14 <r14_release.rst>`_
     - bdc2116
     - both grades, release runs on r13's build
     - signoff run --release: SIGNOFF PASS at all six configurations
     - as r13
     - 0
     - as r13
     - as r13
     - as r13
     - as r13
   * - `r15 <r15_hold_causes.rst>`_
     - 992e820
     - both, revision B layouts a (spares only), b and c (hold fixes; c the top's final
       ``ring_clk`` spare sites)
     - routed; hold buffers lane 652, 61, 61; top 1,655, 381, 262 (release 1.0: 638, 3,910)
     - c: lane +25.7, top +28.3 (flow)
     - 0
     - c: lane +7.3, top +6.5 (flow)
     - c: top 640 over the adjusted capacity (all edges with free tracks)
     - 0 router markers
     - c: 3,282.3 / 3,628.7
   * - `r16 <r16_revb_signoff.rst>`_
     - d64193d
     - both, revision B (r15 c), whole sign-off and own checks
     - SIGNOFF PASS at pss_lane_revb and pss_top_revb; own checks and spare check pass
     - +30.5 / +28.7
     - 0
     - +3.8 / +6.6
     - top 640 over the adjusted capacity (all edges with free tracks)
     - 0 router markers, DRC pass
     - 3,282.3 / 3,628.7
   * - `r17 <r17_spare_trial.rst>`_
     - b01cc15
     - both, revision B, a metal-only change on copies (not released)
     - signoff --only frozen,routing: frozen 0 changes in base layers, clock tree, pins and
       outline; routing clean
     - not run
     - not run
     - not run
     - not run
     - 0 router markers
     - unchanged
   * - `r18 <r18_clean_signoff.rst>`_
     - 44fa2d8
     - all four designs, make signoff from a clean clone (241 minutes)
     - SIGNOFF PASS at all eight configurations; every own check passes; hand-off files equal r13's
       and r16's
     - as r10, r12 and r16
     - 0
     - as r10, r12 and r16
     - as r10, r12 and r16
     - 0 router markers, DRC pass
     - as r10, r12 and r16
   * - `r19 <r19_release.rst>`_
     - 44fa2d8
     - all four designs, release runs on r18's build
     - signoff run --release: SIGNOFF PASS at all eight configurations
     - as r18
     - 0
     - as r18
     - as r18
     - as r18
     - as r18
   * - `r20 <r20_b1_change.rst>`_
     - d95a160
     - both, revision B1, metal-only change on r18's revision B, whole sign-off and own checks
     - SIGNOFF PASS at pss_lane_b1 and pss_top_b1; own checks, B1 spare check and mask list pass
     - +30.5 / +28.0
     - 0
     - +3.9 / +7.1
     - incremental route of the changed nets only
     - 0 router markers, DRC pass
     - unchanged (only spares taken)
   * - `r21 <r21_release.rst>`_
     - ce9ab5b
     - all five designs, make signoff SIGNOFF_RELEASE=1 from a clean clone (259 minutes)
     - release runs: SIGNOFF PASS at all ten configurations, every record check 16 of 16; every own
       check passes; hand-off files equal r13's, r18's and r20's
     - as r10, r12, r16 and r20
     - 0
     - as r10, r12, r16 and r20
     - as r10, r12, r16 and r20
     - 0 router markers, DRC pass
     - as r10, r12, r16 and r20
   * - `r22 <r22_power_baseline.rst>`_
     - 3641821
     - both, revision B1's power taken apart (r21's sign-off power runs)
     - lane 9.137 mW, spine 3.728 mW of standard cells on the locked workload at TT
     - as r20
     - 0
     - as r20
     - as r20
     - as r20
     - as r20
   * - `r23 <r23_revc_trials.rst>`_
     - b44b5ea
     - lane, revision C, scratch layouts to views and power runs (eight trials)
     - standard cells 8.177 to 8.006 mW; C8 and C7 dropped, bank gates at ICGx4
     - +27.3 to +35.7
     - 0
     - +4.4 to +9.1
     - not recorded
     - not run
     - 3,309 to 3,334
   * - `r24 <r24_revc_signoff.rst>`_
     - 53c8b6b, f97d207
     - both, revision C from scratch, whole sign-off and own checks
     - SIGNOFF PASS at pss_lane_revc and pss_top_revc; every own check passes; lane 8.007 mW,
       spine 3.107 mW, muted lane 0.907 mW
     - +35.0 / +33.4
     - 0
     - +5.6 / +3.4
     - lane 2, top 2,702 tracks over adjusted capacity, no edge short
     - 0 router markers, DRC pass
     - 3,308.8 (lane)
   * - `r25 <r25_status_busy.rst>`_
     - 6e90c13 to a60f044
     - all six tops laid out again or changed (revision B metal-only), both levels signed off
       whole, own checks
     - SIGNOFF PASS at all twelve configurations; every own check passes; STATUS busy set by the
       first beat in every design
     - tops +38.7 (1.0), +42.1 (fast), +28.8 (B), +27.9 (B1), +31.7 (C)
     - 0
     - tops +9.5, +9.2, +6.6, +10.0, +9.7
     - 1.0 2,462, fast 1,476, C 625 tracks over adjusted capacity, no edge short
     - 0 router markers, DRC pass
     - 3,561.4 (1.0 spine)
