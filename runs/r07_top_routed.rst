===================================
r07: the top routed on the r05 lane
===================================

The whole top was rebuilt from synthesis on the r05 lane views (SS view minimum period
862.7 ps) with the grid's M2-M7 stacks limited to six cuts, and signed off with every check but
DRC and mutants, which take 80 of the whole run's 105 minutes and were run apart
(runs/excerpts/r07_pss_top_drc_mutants.txt). Both passed there: DRC on 223 of the die's 1,113
windows with no marker outside the classes that stock blocks break, and mutants 28 of 30 and 18
of 20. That separate run's record item failed only because DRC and mutants give no figure to
record.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - setup WNS at SS, sign-off
     - +41.9 ps
     - +30.6 ps
   * - hold WNS at FF, sign-off
     - +8.6 ps
     - +9.4 ps
   * - min_period at the lane clock pins
     - -126.5 ps
     - met
   * - gatesim
     - 0 of 16
     - 16 of 16
   * - crossings
     - 1 of 2, 280 unlisted
     - 9 of 9
   * - power, lanes at 25 mW each
     - 203.5 mW
     - 203.7 mW
   * - static drop, worst rail
     - 1.61%
     - 1.61% (11.3 mV)
   * - clock skew, latency at SS
     - 33 ps, 400 ps
     - 32.6 ps, 415 ps
   * - spine cells placed
     - 23,999
     - 23,387
   * - spine cell area
     - 3,693 um²
     - 3,639 um²

The verdict was SIGNOFF PARTIAL with 26 checks passed, and levels open because the lane's own
run is OPEN on its pending tool items. Flat timing across both levels with each lane's SPEF
(``make check-flat-timing``) met in both modes: setup +23.3 ps at SS, hold +7.7 ps at FF, and
+8.2 ps of hold on the worst path across a lane boundary.

The top's gate-level runs pass with the spine's scan flops, which shows that the fault that
keeps the lane's gatesim open lies in how the lane's netlist is simulated, not in the scan flop
itself.

Global routing of the spine ended with 294 tracks of overflow on 288 gcell edges, all in the
spine, and 1 track after the repair on global routes; the router then converged to 0 markers.
The spine is 34 um tall rather than the plan's 44 um, because the lanes came out 121 um wide.
Not run here: DRC and mutants (run apart), the top's own hand-off views, and the late change.

Surviving mutants
=================

The mutation check passes at both levels (lane 30 of 30 and 19 of 20, top 28 of 30 and 18 of
20), with these survivors left after the benches were sharpened. None changes a port under any
input that the specification allows, or it cannot be reached from the top.

.. list-table::
   :header-rows: 1

   * - level and mutant
     - change
     - why no bench sees it
   * - top 2
     - lane 4's overrun status acknowledge synchronizer stuck at 0
     - only an overrun moves it, which the spine never causes; the lane bench's overrun and
       resets runs fail on it
   * - top 21
     - the pass A rounding constant 128 read as 136
     - 256 q + 136 shifted right by 8 is still q, so the result is unchanged
   * - top 96
     - lane 3's result valid stuck high out of reset
     - the collector sums only when all four lanes are valid, and the data it would capture is
       the same; the lane bench fails on it, and the collector's assertion fires, but the
       mutation runs leave assertions out
   * - top 106
     - the result register's clock gate not opened by reset
     - changes res_data only while res_vld is low, which the specification leaves unspecified
   * - lane 92
     - bank 7's root 1 holding register loading every cycle
     - it is written in the cycle its word completes, so the held value is the same; a
       cycle-by-cycle comparison over 440,852 cycles with gaps, overruns and resets found no
       difference on the ports or the bank inputs
