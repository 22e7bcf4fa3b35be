==============================================================
r14: the release runs of release 1.1 (bdc2116)
==============================================================

``signoff run signoff/NAME.toml --release --out build/signoff/release/NAME -j 14`` on each of the
six configurations, one after another, on the build that r13's ``make signoff`` left in its
clean clone of commit bdc2116. The tops' ``levels`` read their lanes' r13 reports, and each run's
``record`` check compares its figures with runs/signoff.csv, which r13 wrote and found unchanged.
Under the release bars nothing may be open; the pending list is empty.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - time
   * - pss_lane
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 8 min
   * - pss_lane_eco
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 8 min
   * - pss_lane_fast
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 8 min
   * - pss_top
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 37 min
   * - pss_top_eco
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
     - 39 min
   * - pss_top_fast
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
     - 40 min

Every ``record`` check passed with 16 of 16 items at every configuration.
Not applicable, as the command gives it: ``frozen`` for the frozen design, which freezes
nothing; ``antenna``, since the kit has no antenna rules; ``rebuilt``, since no committed view
is listed; ``levels`` for the lanes, which hold no hardened block; ``faults``, since the project
lists no fault of its own. Excerpts: runs/excerpts/r14_*.txt (each run's check table and verdict).

The figures equal r10's for release 1.0's four configurations and r12's for the grade's two.
Open items carried by the release are listed in the README under "Open and listed".
