=====================================================================================
r21: release 1.3, make signoff from a clean clone under the release bars (ce9ab5b)
=====================================================================================

``make signoff SIGNOFF_JOBS=10 THREADS=4 SIGNOFF_RELEASE=1`` in a fresh clone of commit ce9ab5b
with an empty build folder, started 14:20:56 UTC and finished 18:40:18: **259 minutes** on the
15 cores. It built from the sources release 1.0 (frozen, then the late change), the 1.25 GHz
grade, revision B, and revision B1 on revision B's routed databases, ran every own check of the
five designs, and wrote the hand-off views of all five variants
(runs/excerpts/r21_summary.txt).

Each of the ten configurations' whole sign-off runs ran under the release bars (``signoff run
--release``, where an open item fails): these are the release runs of release 1.3, on the build
that the same command made. A release run compares its figures with runs/signoff.csv and may not
write it, so ``SIGNOFF_RELEASE=1`` runs them without ``--record``; its ``record`` check is the
comparison with the recorded figures (r10's for release 1.0's four configurations, r12's for the
grade's two, r16's for revision B's two and r20's for B1's two).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - time
   * - pss_lane
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 9 min
   * - pss_top
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 44 min
   * - pss_lane_eco
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 9 min
   * - pss_top_eco
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
     - 47 min
   * - pss_lane_fast
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 9 min
   * - pss_top_fast
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
     - 38 min
   * - pss_lane_revb
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 8 min
   * - pss_top_revb
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
     - 40 min
   * - pss_lane_b1
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 7 min
   * - pss_top_b1
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
     - 40 min

Not applicable, as the command gives it: ``frozen`` for the frozen design, which freezes nothing;
``antenna``, since the kit has no antenna rules; ``rebuilt``, since no committed view is listed;
``levels`` for the lanes, which hold no hardened block; ``faults``, since the project lists no
fault of its own. The ``frozen`` checks of revision B (against release 1.0's layout of each
level) and of B1 (base layers, clock tree, pins, pin order and outline against revision B's
final DEF of each level, here the DEF that this same build made) passed at both levels. Every
``record`` check passed with 16 of 16 items. The mutants' survivors are the listed ones.

Every own check passed (runs/excerpts/r21_summary.txt): release 1.0's (flat timing of the frozen
design and of the late change, scan shift, result latency, threshold shares, clock report, the
four-state reset run and the gate-level workload), the grade's, revision B's with its spare
check, and B1's with the spare check in its B1 mode (lane 511 spares left after 31 taken, 2.63%;
the lane's ``ring_clk`` spare flops used up, as r20 reports). B1's layout stage, its reports,
pictures and mask list (V1 to M7 only, lowest metal M2) took 192 s beside revision B's top run,
and B1's benches, their runs against revision B's RTL and the model check 190 s. The whole run
took 259 minutes, within the specification's aim of about 5 hours; r18 took 241 minutes without
B1. Each whole run here ran beside an own check or a layout, so the tops took 38 to 47 minutes
against r19's 33 to 37 with 14 cores alone.

The hand-off views of all five variants came out equal, file by file (runs/excerpts/r21_handoff.txt):
release 1.0's frozen and late-change views and the grade's equal r13's (and so r18's), 29 files
each, GDS included; revision B's 29 equal r18's; B1's 29 equal those of the working build that
r20 signed off. runs/signoff.csv was not written (release runs), and every ``record`` check
compared this build's figures with it and passed.

A first attempt at commit 712373b was stopped after 16 minutes: the sign-off command refuses
``--record`` together with ``--release`` ("CI and releases compare figures with the record"),
so every whole run ended in SIGNOFF ERROR. Commit ce9ab5b runs release runs without
``--record``; the clean build was started again from an empty folder.

CI (.ci/run with an empty HOME, in a fresh clone of ce9ab5b) passed in 1,578 s. It ran at the
lowest priority beside this clean run, so that time is not CI's own; the 1,088 s measured alone
at ca9c395 stands, and the commits since change only ``make signoff``, records and documents. At
the release commit 17a0688, run alone after this build, CI passed in 1,026 s.

Excerpts: runs/excerpts/r21_summary.txt (the summary, own-check lines cut), r21_handoff.txt (the
hand-off manifests compared) and r21_NAME_release.txt for each configuration (check table,
survivors and verdict).
