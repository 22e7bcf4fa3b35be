=========================================================================
r18: make signoff from a clean clone, with revision B (44fa2d8)
=========================================================================

``make signoff SIGNOFF_JOBS=10 THREADS=4`` in a fresh clone of commit 44fa2d8 with an empty
build folder, started 00:34:39 UTC and finished 04:35:39: **241 minutes** on the 15 cores. It
built release 1.0 (frozen, then the late change), the 1.25 GHz grade and revision B from the
sources, and gave SIGNOFF PASS at all eight configurations, with every own check of release 1.0,
the grade and revision B passing (runs/excerpts/r18_summary.txt).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - pss_lane, pss_top
     - SIGNOFF PASS, 28 and 29 passed
   * - pss_lane_eco, pss_top_eco
     - SIGNOFF PASS, 29 and 30 passed
   * - pss_lane_fast, pss_top_fast
     - SIGNOFF PASS, 29 and 30 passed
   * - pss_lane_revb, pss_top_revb
     - SIGNOFF PASS, 29 and 30 passed

runs/signoff.csv came out unchanged (the runs write it with ``--record``), so every recorded
figure was reproduced. The hand-off files of release 1.0 (frozen and late change) and of the
1.25 GHz grade equal run r13's, all 29 files of each variant, GDS included. Revision B's 29
hand-off files, and its routed DEF, netlist and SPEF at both levels, equal those of the build
that r16 signed off (runs/excerpts/r18_handoff.txt).

The time is within the README's aim of about 4.5 hours. Revision B added 55 minutes to r13's 186
(its layouts ran beside the grade's sign-off runs).

Not run here: ``signoff run --release`` on the eight configurations, which release 1.2 also
needs, and CI at this commit.
