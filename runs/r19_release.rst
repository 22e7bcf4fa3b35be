==============================================================
r19: the release runs of release 1.2 (44fa2d8)
==============================================================

``signoff run signoff/NAME.toml --release --out build/signoff/release/NAME -j 14`` on each of the
eight configurations, one after another, on the build that r18's ``make signoff`` left in its
clean clone of commit 44fa2d8 (the commits after it, up to the release commit, change records
and documents only; no configuration, source, constraint or script). The tops' ``levels`` read
their lanes' r18 reports, and each run's ``record`` check compares its figures with
runs/signoff.csv, which r18 wrote and found unchanged. Under the release bars nothing may be
open; the pending list is empty.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - time
   * - pss_lane
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 7 min
   * - pss_lane_eco
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 7 min
   * - pss_lane_fast
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 8 min
   * - pss_lane_revb
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 7 min
   * - pss_top
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 37 min
   * - pss_top_eco
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
     - 35 min
   * - pss_top_fast
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
     - 34 min
   * - pss_top_revb
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
     - 33 min

Every ``record`` check passed with 16 of 16 items at every configuration, so the figures equal
r10's for release 1.0's four configurations, r12's for the grade's two and r16's for revision
B's two. Not applicable, as the command gives it: ``frozen`` for the frozen design, which
freezes nothing; ``antenna``, since the kit has no antenna rules; ``rebuilt``, since no committed
view is listed; ``levels`` for the lanes, which hold no hardened block; ``faults``, since the
project lists no fault of its own. Revision B's ``frozen`` check, which holds ports, pins, pin
order and outline to release 1.0's layout of each level, passed at both levels. The mutants'
survivors are the listed ones (lane 92 in the frozen lane, 30 in the ECO, fast and revision B
lanes; top 2, 21, 96 and 106 at every top). Excerpts: runs/excerpts/r19_*.txt (each run's check
table, survivors and verdict).

The lane's timing views that every top read were written one corner a session, from a
constraint file without a driving cell on the clock port; in revision B's lane the first
output arc (``cfg_ready``, clock to output at the smallest load) reads 328.6 ps at SS,
232.2 ps at TT and 178.7 ps at FF, so the fast view carries the fast delays.

Open items carried by the release are listed in the README under "Open and listed".
