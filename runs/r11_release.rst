==============================================
r11: the release runs of release 1.0 (3d9ac91)
==============================================

``signoff run signoff/NAME.toml --release --out build/signoff/release/NAME -j 14`` on each
configuration, one after another, on the build that r10's ``make signoff`` left in its clean
clone of commit 3d9ac91 (the lanes' release runs read their levels' r10 reports, and each run's
``record`` check compares its figures with the runs/signoff.csv that r10 wrote). Under the
release bars nothing may be open; the pending list is empty.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - time
   * - pss_lane
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 6 min
   * - pss_lane_eco
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 7 min
   * - pss_top
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 35 min
   * - pss_top_eco
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
     - 33 min

Not applicable, as the command gives it: ``frozen`` for the frozen design, which freezes
nothing; ``antenna``, since the kit has no antenna rules; ``rebuilt``, since no committed view
is listed; ``levels`` for the lanes, which hold no hardened block; ``faults``, since the project
lists no fault of its own. Excerpts: runs/excerpts/r11_*.txt.

Open items carried by the release are listed in the README: the surviving mutants (analysed in
r07 and r10), the unreachable saturation after a shift, the bank power that the locked limit adds
to Liberty's, the lane bench's class-written reset, scan and ring inputs, the empty bank cells in
every GDS, and the timing models' missing crossing bounds.
