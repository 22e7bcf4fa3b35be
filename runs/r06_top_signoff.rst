====================================
r06: first whole sign-off of the top
====================================

The top was routed on the r04 lane views, with the scripts of commit 6bab199 but the grid before
that commit's change to the M2-M7 via stacks, and signed off whole in 105 minutes, 75 of them in DRC over 223 of the die's 1,113 windows.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - spine cells
   * - placed
     - +45.2 ps
     - +6.2 ps
     - 18,639
   * - clock tree
     - +34.9 ps
     - +10.0 ps
     - 20,403
   * - routed, extracted
     - +35.7 ps
     - +8.7 ps
     - 23,999

The lane registers arrive within -6.1 to +5.2 ps of the spine's mean clock arrival at SS (424 ps),
since the spine's tree was balanced against the lane views' clock latency. Sign-off measured a
clock skew of 33 ps and a port skew of 12 ps. About 3,100 hold buffers went in, mostly in chains
of one or two on the collectors' padding stages between the lanes and the summing registers.

The verdict was SIGNOFF FAIL, with 24 checks passed. Placement, grid, routing (0 markers),
macros, LVS, DRC, IR, electrical, clocks, SDC, bench, coverage, mutants and equivalence passed.

.. list-table::
   :header-rows: 1

   * - failed
     - cause
     - fix
   * - design
     - ``pss_lane`` was missing from the macros of the top's design description
     - added (commit 45832e7)
   * - crossings
     - 280 crossings, none listed in the configuration
     - seven entries (reset, synchroniser, qualified, static), passing 9 of 9 alone
   * - slack
     - min_period -126.5 ps at every lane clock pin, from the lane's SS view
     - views written with ``scan_en`` free (r04 record)
   * - gatesim
     - the lanes' RTL assertions fired before reset from random and all-ones starts
     - armed only after 16 reset cycles, by a 16-bit pattern
   * - levels
     - the lane's run had failed, and its RTL changed since
     - new lane run
   * - record
     - no recorded row yet
     - a recorded whole run

The whole run counted the lanes at 0 mW, because the lane's own run had no power figure. With
each lane at its planned 25 mW (``--only power,ir``) the top draws 203.5 mW and drops 1.37% on
VDD and 1.61% on VSS, within its 2.5% share.
