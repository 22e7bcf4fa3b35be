========================================================
r09: the first make signoff from a clean clone (9a176b2)
========================================================

``make signoff SIGNOFF_JOBS=10`` in a fresh clone of commit 9a176b2 with an empty build folder,
started 03:58 UTC and finished 05:12 (74 minutes): layout on 4 threads, each sign-off run on 10
cores. The layouts came out byte for byte as r05 and r07 (the lane's ``6_final.def`` and
``6_final.v`` have the same checksums). Summary (runs/excerpts/r09_summary.txt)::

   PASS pss_lane layout (113 s)
   PASS pss_top layout (184 s)
   FAIL signoff signoff/pss_lane.toml: SIGNOFF OPEN pss_lane (not signed off): 25 passed;
        open: gatesim, power, ir
   PASS own checks (1283 s)
   FAIL signoff signoff/pss_top.toml: SIGNOFF OPEN pss_top (not signed off): 28 passed;
        open: levels

Both layouts passed their floorplan checks (utilization, aspect, keep-outs, pin sides, chain
lengths 648 to 649 and 80 in the lane, channels of 11.88 um at the top). The top's run was whole
for the first time, DRC and mutants included, in 61 minutes on 10 cores, with no time-out.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - pss_lane
     - pss_top
   * - setup slack at SS
     - +35.1 ps
     - +30.6 ps
   * - hold slack at FF
     - +9.8 ps
     - +9.4 ps
   * - die area (goal)
     - 10,535 um² (at most 10,550)
     - 108,640 um² (at most 108,700)
   * - cells at synthesis
     - 17,290
     - 15,433 (spine)
   * - power, drop
     - none (gate-level simulation open)
     - 203.7 mW with 25 mW a lane; drop passes
   * - DRC, LVS, routing
     - pass, 0 router markers
     - pass, 0 router markers

The own checks all passed: scan shift through every chain of both levels, flat timing in
``func`` and ``shift`` at SS and FF (setup +23.3 ps, hold +7.7 ps, the thinnest crossing FF
hold from ``u_lane1`` into the collectors, +8.2 ps), SLVT share 0%, clock skew and insertion
(lane ``clk`` 224.8 to 243.4 ps at SS, skew 18.7 ps), result latency 3 stages for all eight
lanes, the four-state reset run, and the gate-level workload on the final lane netlist.

What it decided
===============

Only the lane's three pending items stood between the run and a pass at both levels: the
top's ``levels`` check takes the lane's OPEN as its own. Their cause was traced to the bench's
drive of the sample pins (r08), and the bench was changed; no layout changed. The next clean
run (r10) starts from that commit with the late change added.
