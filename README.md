# Potenza-PSS

Potenza-PSS is the PSS searcher of a 5G NR handset modem, built in ASAP7 for a 1.125 GHz
clock. Eight lanes (four receive antennas on each of two carriers) correlate replayed samples
against the three NR PSS roots under 16 frequency hypotheses each, and a spine sums the four
antennas of each carrier and keeps the 16 strongest timing offsets of each. The lane is one
hardened partition (`pss_lane`) placed eight times around the spine of the top level
(`pss_top`), with eight 128x64 SRAM banks in each lane. The specification is in
[doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst).

![The top level placed: lanes 0-3 above the spine, 4-7 mirrored below](runs/pictures/r03_pss_top_placed.png)

**Status: not signed off.** Both levels are placed on their designed floorplans at the
mission's clock; clock trees, routing and the full sign-off are in progress. The table lists
every target against what was measured, with the commit and run behind each figure
(run records in [runs/](runs/runs.rst)).

| target | limit | measured | run (commit) | state |
|---|---|---|---|---|
| main clock at SS, setup | 0.8888 ns, slack >= 0 | lane +44.1 ps, top +45.2 ps, placed, ideal clocks | r02 (a37d331), r03 (f94f8d6) | open: not routed |
| hold at FF | slack >= 0 | lane -6.4 ps placed (bank inputs, before the tree); top +6.2 ps | r02, r03 | open |
| cycles per offset | at most 8 | 6 (slot of the width-4 correlator) | design | open: bench run pending |
| lane cells | about 22,000 (ceiling 44,000) | 17,298 at first synthesis, width 4 | r02 (a37d331) | 21% under the estimate, stated |
| spine cells | about 15,000 (ceiling 30,000) | 18,639 placed | r03 (f94f8d6) | within the ceiling |
| lane outline | about 1.5:1, 54% starting utilization | 120.96 x 86.40 um, 1.40:1, 54.1% | r02 | met at the band's edge |
| top outline | about 2.5:1, channels at most 12 um | 521.2 x 208.4 um, 2.50:1, 11.88 um | r03 | met |
| SLVT share | at most 35% of cells | 0% (lane and spine LVT and RVT only) | r02, r03 | met so far |
| scan chains | 8 per level, at most 1,000 flops | lane 648 to 649 and 80; spine 648 to 649 and 688 | r02, r03 | met |
| static IR drop | 0.5% lane, 2.5% top | top 1.65% (lanes at 25 mW, estimate) | r03 | open: sign-off run pending |
| layers | lane M1-M6, top M1-M7, power M8-M9 | as configured | r02, r03 | open: not routed |

## Building

The project needs the machine's design tools and its sign-off command `signoff`; which tool
runs each step, and their versions, are in [tools/README.rst](tools/README.rst). `build/` may be
a link to a cache folder.

    make ci-flow                 # lane: synthesis to global placement, with its floorplan check
    make top                     # top: synthesis to global placement on the lane's views
    make eqcheck                 # the placed lane's netlist against the RTL

The test command, which CI runs, is

    make ci

It checks the replica table and the reference model, builds the documents, runs both benches
through `signoff run --only lock,design,bench`, takes the lane through global placement with its
floorplan and scan check, proves that netlist equal to the RTL, and runs the early sign-off of
each level.
