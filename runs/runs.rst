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
