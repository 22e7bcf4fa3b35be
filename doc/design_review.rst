==================
Plan design review
==================

The plan was reviewed before any design work by working concrete cases through it in three
areas: ordinary operation (O), limits, errors and mode changes (L), and budgets (B). Smaller
points found on the way are listed as M. The fixed plan was then checked once more against start
ordering, the lane's outputs and the power feed (R). Every case in the table held against the
plan, and the plan was fixed for each. The specification states the rules that resulted. Case O1
was worked at both correlator widths that meet the throughput target, 3 and 4, and every fix in
the table holds at the built width of 4.

Top testbench runs are written ``top +test=NAME`` and lane testbench runs ``lane +test=NAME``.
``make xcheck`` is the four-state reset simulation and ``make check-floorplan`` the floorplan
check. Sign-off and placed reports are kept in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The combine took the three roots from a bank's read data over three cycles. At width 4
       the two reads and their holds filled every phase and left no cycle for the write, and at
       width 3 a write in a hold cycle corrupted the beat.
     - serious
     - The eight read words are registered (480 bits) the cycle after each read, and writes take
       the other phases.
     - ``lane +test=bankx`` with the bank model driving X outside the cycle after a read, and an
       assertion of one access a cycle. ``lane +test=workload``.
   * - O2
     - Segment 7 of offset t is written in the slot that reads t, so a read at the start of the
       slot returned segment 7 of offset t - 128.
     - minor
     - Both reads come after that write in the bank schedule.
     - Schedule assertion in ``lane +test=bankx``. ``top +test=workload`` compares every offset
       with the model.
   * - O3
     - The write address numbered an offset by the window's last sample and the result count by
       its first, so every reported offset was 15 away from the model's.
     - minor
     - An offset is numbered by its first sample everywhere.
     - ``top +test=workload`` with PSS at known offsets, checking each offset exactly.
   * - L1
     - Reset held the clock gate enables low, so gated registers got no edge and kept their
       power-up state. A peak list starting at all ones rejected every candidate.
     - serious
     - Every gate enable includes its domain's reset, and the minimum reset length counts the
       gate's latch cycle.
     - ``make xcheck``. ``top +test=resets`` from random and all-ones starts.
   * - L2
     - The configuration crossing relied on toggle parity. After two writes a ``clk`` reset alone
       left the ``clk`` copy at its reset value while the ring read back the written one.
     - serious
     - Each reset is synchronized into the other domain, the handshake runs again after any
       reset, and the start waits until the copies agree.
     - ``top +test=resets`` and ``lane +test=resets``, each domain alone and both, at the minimum
       length, in mid-search and in each cycle of a transfer, then a ring read-back and a search.
   * - L3
     - The status crossing had no acknowledge. Two updates less than one ``ring_clk`` period apart
       cancelled, and done could be lost.
     - serious
     - Request and acknowledge handshake, with each flag held until acknowledged.
     - ``top +test=short``, in which drain and done are set a few cycles apart and both are read
       back.
   * - L4
     - Configuration writes in mid-search reached the lanes over at least 30 slots, so one offset
       mixed settings.
     - serious
     - The ``clk`` side keeps a pending copy that becomes active on ``smp_first``, and node 0 takes
       the search length at the start.
     - ``top +test=midsearch``, which writes every lane during a search and checks this search and
       the next. In full with the late change's benches (make eco-bench, patched RTL):
       ``top +test=shiftwrite`` writes every lane during a search stretched by sample gaps and
       compares that search at its starting shifts and the next at the new ones;
       ``lane +test=shiftwrite`` makes two writes in one search with the next search right behind
       at full rate. Both fail on the frozen lane (make eco-bench-frozen).
   * - L5
     - A START during a drain held by ``c_ready`` lost the unsent entries or shifted the list being
       sent. Empty entries with metric 0 kept out candidates of metric 0.
     - serious
     - A START is refused and ``s_ready`` held low until the last entry is sent. Every entry has a
       valid bit.
     - ``top +test=stalls`` with a long ``c_ready`` stall and a START during it. ``top
       +test=short`` with fewer than 16 offsets.
   * - B1
     - A column of four banks (86.4 um) did not fit the 85.3 um height of a 1.5:1 outline at 54%.
     - serious
     - The lane core is exactly 320 rows tall with the columns flush at both ends, and its width
       follows from the utilization.
     - ``make check-floorplan``. Placed reports in runs/.
   * - B2
     - About 200 mW over 0.124 mm² gives about 2.7% drop at the top when each bump is one source
       point, against a 2% share.
     - serious
     - Shares of 0.5% in the lane and 2.5% at the top, bumps at most 50 um apart on each rail,
       each fed as points along the M9 straps under its pad.
     - IR-drop checks of both levels in sign-off, in runs/.
   * - B3
     - The banks' 50 ps hold at every corner needs 1,200 to 2,900 buffers a lane and adds up to
       175 ps to the write path, none of it budgeted.
     - minor
     - The padding is counted in the estimates, the banks' clock arrival is planned to reduce
       it, and the write data is registered beside each column apart from the saturation.
     - Lane cell count by type and hold and setup on the bank inputs, placed and routed, in runs/.
   * - M1
     - With ``scan_en`` held at 1 in the flow's constraints, a clock gate passes no edge in the
       timer, so its registers got no hold repair.
     - minor
     - The flow leaves ``scan_en`` free, and the sign-off modes set it by case analysis.
     - Sign-off timing in ``func`` and ``shift``. The scan shift simulation through every chain.
   * - M2
     - Cycles per offset taken as a whole search over N counts the fill and the drain.
     - minor
     - The figure is the steady-state interval between offsets on every lane's result port.
     - ``top +test=workload`` prints ``FIGURE cycles_per_offset``.
   * - M3
     - The value 3 of ``part_shift`` had no defined effect.
     - minor
     - It acts as 2.
     - ``top +test=saturate`` on the changed design, with 2 and 3 giving equal results.
       ``top +test=ring`` reads the field back.
   * - M4
     - The spine never drives a lane outside its rules, so the top testbench cannot reach an
       overrun.
     - minor
     - The lane has its own testbench.
     - ``lane +test=overrun``.
   * - R1
     - Writes to lanes 0 to 3 followed at once by a START. Node 0 is first on the ring and
       started the search while the write to lane 3 still had more than 160 ns to travel, so lane
       3 searched with the old ``part_shift`` and carrier 0 summed metrics of different scale.
     - serious
     - The search is launched only when the START frame has come back round the ring and every
       lane's ``cfg_ready`` is high.
     - ``top +test=midsearch`` and ``top +test=ring``, which send configuration writes and a START
       back to back and check every lane's configuration at its ``smp_first``. In full with the
       late change's benches: ``top +test=shiftwrite`` writes all eight lanes with a START right
       behind and compares all 16 offsets of that search with the model at the written shifts;
       it fails on the frozen lane.
   * - R2
     - After a ``clk`` reset alone each lane repeats its own handshake and can finish a
       ``ring_clk`` period after node 0. A waiting beat brought ``smp_first`` to that lane first,
       and the lane searched with its reset value.
     - serious
     - A registered lane output, ``cfg_ready``, reports that the lane's copy equals its ring
       register, and the start waits for all eight.
     - ``top +test=resets`` with every lane holding a non-reset CONFIG and a START sent as soon as
       the reset ends, and a read of LANE_READY. In full with the late change's benches:
       ``top +test=shiftwrite`` holds every lane at a non-reset ``part_shift``, resets ``clk``
       alone, sends a START as soon as the reset ends and compares every offset at the written
       shifts; it fails on the frozen lane.
   * - R3
     - The lane's IR-drop run took its M6 pins as ideal sources, and the top's run stopped at its
       M7 stubs, so the drop along M6 between stubs (3.6 mV at a 40 um spacing) was in neither.
     - serious
     - The stub positions are fixed in the specification. The top builds its stubs there and the
       lane's run is fed only there.
     - Built. flow/power_stubs.tcl gives the positions to both levels, the top's floorplan
       check counts every stub landing on its lane strap, and the lane's sign-off takes its IR
       sources only there. Its drop is 0.344% against the lane's 0.5% share (r08).

Revision B
==========

The plan for revision B (spare cells over both levels and the hold repair at its causes, on the
released outlines and pins) was reviewed once by the same method before any layout. Its findings
are RB.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RB1
     - Every spare flop was on ``clk``, but the ring relays, node 0 and each lane's register block
       run on ``ring_clk``. A fix there would take a ``clk`` flop and make a new crossing, or
       move a clock pin.
     - serious
     - Spare flops on both clocks: ``ring_clk`` pairs beside the ring registers, at least in
       proportion to their share of the flops, off the scan chains.
     - ``make check-spares`` counts flops and distances by clock (lane 2 ``ring_clk`` flops within
       16.5 um of every ``ring_clk`` register, top 28 within 39.0 um, r16); the trial change took
       a ``ring_clk`` flop at each level (r17).
   * - RB2
     - A do-not-touch flop stops the clock-tree builder, while the ECO stage takes only
       do-not-touch cells as spares.
     - serious
     - Spare flops are placed free on their clock nets, built into the tree, and marked
       do-not-touch right after clock-tree synthesis, before any repair.
     - ``make check-spares`` on each level's final database: every spare do-not-touch and every
       spare flop clocked from its port (r16).
   * - RB3
     - Nothing showed that the base can take a metal-only change: counts and distances alone do
       not show that spares can be matched and reached, or that a hold buffer can be found.
     - serious
     - A trial change on copies of both routed levels, with base layers, clock tree, pins, pin
       order and outline frozen, not released.
     - ``make revb-trial``: a gate, a flop on each clock and a hold buffer from the spares at each
       level, frozen check 0 changes and routing clean (r17).
   * - RB4
     - Release 1.0's limits allow 8 cycles per offset, so a patch that slowed the search would
       pass.
     - moderate
     - Revision B has locked limits of its own with at most 6 cycles per offset.
     - The goals item of both revision B runs: 6 cycles per offset (r16).
   * - RB5
     - The spare mix named a multiplexer, which the kit's 7.5-track libraries do not have.
     - minor
     - Kinds are named by library cell, a multiplexer being AO22 with an inverter.
     - The kind list in the specification, section Spare cells, and ``make check-spares``, which
       fails on a kind without a spare.

The plan for revision B1 (lane CONFIG bit 2 ``mute``, offsets whose best sum is 0 kept out of the
peak lists and both VERSION values raised, as a metal-only change on revision B) was reviewed once
by the same method before the RTL patch, in ordinary operation, at limits and mode changes, and
against the budgets. Its findings are MO.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MO1
     - The locked top testbench writes random 16-bit values to lane CONFIG and keeps only bits 1:0
       in its register model, so about half of its lanes would be muted without the testbench
       expecting it, and the read-back would fail. Its first ``ties`` search expects carrier 0
       ranks 11 to 15 as offsets of metric 0, which B1 no longer inserts.
     - serious
     - B1's bench patch keeps bits 2:0 in the register model and mutes the expected results of
       those lanes, and changes the zero-metric expectations of both ``ties`` searches. Each
       changed expectation is named in the specification, section Revision B1.
     - ``make b1-bench`` (every run passes on B1) and ``make b1-bench-revb`` (every new and
       changed run fails on revision B's RTL); the bench and mutants items of both B1 runs (r20).
   * - MO2
     - The change takes four spare flops a lane, two on ``ring_clk`` and two on ``clk``, with
       scan enable tied low and on no chain: untested, and in shift mode capturing a ``ring_clk``
       to ``clk`` path that revision B does not have.
     - serious
     - Each taken flop is stitched, in metal only, into a chain of its own clock beside it, with
       its scan enable on the chain's ``scan_en`` net; chains stay at most 1,000 flops.
     - ``make check-scan-shift`` on B1: the lane's 8 chains hold 4,623 flops, the 4 taken ones
       among them, and every chain shifts; the frozen check keeps the clock tree (r20).
   * - MO3
     - The spare check cannot pass on B1: the taken spares are no longer tied, and the lane's
       only two ``ring_clk`` spare flops are taken, which breaks that kind's distance bound.
     - serious
     - On B1 the check judges what is left (ties, clocks, do-not-touch, the 2% share), reports
       each kind's count and distance as the next change's budget and names the kinds and bounds
       used up. The documents say that a later ring-side change in the lane needs a new base.
     - ``make check-spares-b1``, and ``make bad-check-spares-b1``, where a cut clock, a floating
       input, a cleared do-not-touch and a 2.7% share each fail it (r20).
   * - MO4
     - The sign-off allows twelve runs a testbench and 40 s for all of them together, and the
       late change left the top testbench at eleven.
     - serious
     - The top's new cases go into one new run, ``mute``; the lane testbench takes four new runs
       and has eleven. The simulator's total is recorded against 40 s.
     - The design and bench items of both B1 runs; ``make b1-bench``: lane 1.45 s for 11 runs,
       top 12.66 s for 12 runs in Verilator (r20).
   * - MO5
     - The plan let CI grow to 35 minutes, against the specification's aim of 20 and 24 today.
     - moderate
     - CI adds only B1's new runs in the compiled simulator, on both RTLs side by side, and its
       model; the bench and mutant runs take more jobs and the model's self-check runs in the
       event simulator.
     - The CI time recorded in the README.


Revision C
==========

The plan for revision C (B1's function in the RTL, the standard-cell power recovered at its
causes, a muted lane stopped slot by slot, bank clock gates and a fresh spare budget, on revision
B's outlines and pins) was reviewed twice by reading. The first review, before the plan was set,
found PR1 to PR4. The second took the plan as written in the specification, section Revision C,
with the specification and the interface specification alone, before the RTL; its findings are
RC. The plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR1
     - Stopping the lane on the active ``mute`` cuts the neighbouring search's tail: at the full
       rate the last slots of one search (pass B reads in cycle 9, writes of banks 5 to 7 in cycle
       10, beats in cycles 19 to 24) overlap the first slots of the next.
     - serious
     - Each slot carries its own ``mute`` beside its index through the read, capture and beat
       stages; bank access, zeroing and each stage's gate follow the slot that the stage holds.
     - ``lane +test=mutefirst`` and ``lane +test=muteafter`` on C; the lane's bound bank check
       (``make c-bench``, r24)
   * - PR2
     - Two writes in flight cannot catch the ``mute_hold_q`` mutant: the held copy is taken once,
       and a second write lands 20 ns later at the earliest.
     - moderate
     - The new lane run also writes CONFIG during a ``clk`` reset that follows an odd number of
       transfers and sends a flagged sample within 3 ``ring_clk`` cycles of the release.
     - ``make c-mutants`` on B1's and C's RTL: ``lane +test=cfgpair`` kills both (r24)
   * - PR3
     - Nothing in the plan lowered the locked standard-cell figure: the locked workload never
       mutes, and bank gating saves only in the banks' own power.
     - moderate
     - The baseline (r22) and the plan's items, each with its estimate on the locked workload,
       before the RTL.
     - r22, and the power goals of ``pss_lane_revc`` and ``pss_top_revc`` (8.007 and 3.107 mW, r24)
   * - PR4
     - ``make signoff`` would pass 5 hours.
     - moderate
     - Two whole runs side by side where memory allows.
     - the clean run of release 1.4, not yet run
   * - RC1
     - The slot took the active ``mute`` of its accepting cycle, which still holds the previous
       search's value when the sample carries ``smp_first``; after a muted search, sample 0 of
       the next would not be shifted in and offset 0 would differ from revision B.
     - serious
     - The slot takes the pending copy when its sample carries ``smp_first``, as B1 gates that
       sample, and the active copy otherwise.
     - ``lane +test=muteafter`` on C (r24)
   * - RC2
     - With the reset term out of the gates, registers that a reset must clear (sample count,
       slot indices and bits, bank ``ce`` and ``we``, valid bits, ``res_vld``, the spine's
       candidate flags) could stay set.
     - serious
     - They stay on the free clock or behind a gate whose enable keeps the reset term; the
       specification lists them and says which datapath registers are left uncleared.
     - ``lane +test=resets``, ``top +test=resets`` and the four-state reset run on C (r24)
   * - RC3
     - The first estimate of C1 charged reset cycles with the branches' data power, and the adds
       were low: the lane's margin over the locked saving was thinner than shown.
     - moderate
     - C1 re-derived from the clock power alone (0.49 mW), adds at 0.05 mW, and C3 widened to
       hold the multipliers' operands in pass A.
     - the measured power of ``pss_lane_revc``: 8.007 mW against the plan's 7.81 (r23, r24)
   * - RC4
     - The bank gates' reasoning was wrong, and the bench's bank model on a gated clock holds read
       data over idle cycles, which hides a capture that slips by a cycle.
     - moderate
     - The capture timing is held by the control's assertions and the bound bank check; ``ce``
       and ``we`` stay on the free clock; the read path is timed again at sign-off.
     - the lane's runs on C with the bound check; the sign-off's slack on C (r24)
   * - RC5
     - A muted slot's beats reopened the result register's gate, and a gate above it would open
       for every beat; an enable that ORs 25 others meets setup at an earlier clock.
     - moderate
     - The result register is not below the gate above, loads 0 once and holds; the gate above
       takes a registered enable.
     - the muted lane's power run on C: 0.907 mW (r24); the gate above was later dropped (r23)
   * - RC6
     - New gates on port registers (the lane's sample register, the spine's ingress register and
       last fan-out stage) change their clock depth against the port budgets.
     - moderate
     - Those registers stay on the free clock; the result register keeps revision B's one gate.
     - the sign-off's port timing and flat timing on C (r24)
   * - RC7
     - The complement of I+Q reaches +64 and needs a carry; the four-way selection sits in front
       of the lane's slowest stage but one.
     - minor
     - The count of complemented terms is still added; C8 is kept only if the correlator's adder
       stage keeps its slack.
     - the lane's benches; C8 was dropped for its power, not its slack (r23)
   * - RC8
     - S2 and S3 claimed the whole clock cost of their registers.
     - minor
     - S2 on the first fan-out stage only, S3 dropped (RC6).
     - the measured power of ``pss_top_revc``: 3.107 mW (r24)
   * - RC9
     - Only the bank gates were given a test enable; a bank gate's enable is unobservable; spare
       flops on the free clock need a hold loop inside a gated group.
     - minor
     - Every new gate takes ``scan_en``; the untested bank-gate faults and the hold loop are
       written down; the chains are counted again.
     - the scan-shift check on C (r24)
   * - RC10
     - Boundaries not listed: an ``smp_first`` dropped by overrun, gaps, searches of one or two
       slots, ``smp_first`` on consecutive samples while the pending copy changes.
     - minor
     - The specification states each; the new lane run takes gaps and an overrun at the mute
       boundaries.
     - ``lane +test=cfgpair`` on C and B1: unmuted, muted and unmuted searches with random gaps
       and four early flagged samples dropped at the boundaries (r24)
