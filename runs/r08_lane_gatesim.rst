=====================================================
r08: the lane's gate-level simulation, one cycle late
=====================================================

Commit: the one that changes ``tb/pss_lane_tb.sv`` and removes the lane's three ``tool:`` rows
(see the run table). Sign-off command 1.6d, Verilator 5.046 in its gate-level simulation.

Symptom
=======

The sign-off command's gate-level simulation failed every lane run (workload, overrun, resets,
bankx; random starts seed1 to seed3 and all ones) on every scan-inserted netlist. The samples
entered one cycle late, so the first result beat was missed::

   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL (20 errors),
   after: ERROR 1227.660 ns: offset 0 beat 0: res_vld 0 res_sop 0

The synthesized netlist passed, and so did the top's 16 runs, with the same scan flop cell on the
spine's input registers. Power and IR drop, which take their activity from the workload, gave
no figure.

What was run and read
=====================

- ``signoff run signoff/pss_lane.toml --only gatesim`` on the frozen lane: 4 of 8 items, the
  synthesized netlist's.
- The flattened netlists of the lane (synthesized and final) and of the top, and the code that
  the simulator generated for each: the trigger, ``act`` and ``nba`` functions that evaluate the
  input registers and the nets in front of them.
- Both benches' drive and sampling discipline, clock generators and reset sequences.
- As a diagnosis only, the command's recorded build and run lines again in a scratch folder with
  one input changed: a copy of the bench that sets the sample pins through a module process.

Finding
=======

In the final netlist the D input of ``smp_vld_q`` is a gate, ``~rst_n_q & smp_vld``. The scan
flop's function reads D twice, so the generated code keeps that gate's output as a variable of
its own; in the synthesized netlist the plain flop reads D once and the gate is folded into the
flop's update. The lane bench wrote ``smp_vld``, ``smp_first`` and ``smp_data`` only inside
methods of its test class. The simulator's timing mode does not count such writes as writers of
the netlist's nets, so it computed the gate again only in the ``nba`` code of the rising ``clk``
edge, after the flop had already taken the old value on that edge. Every register downstream
followed one cycle late.

The top has the same structure (``u_ingress.valid_q``, D is ``~rst & s_valid``) and passed,
because its bench drives ``s_valid`` and its other inputs from module ``always @(negedge clk)``
processes, after which the simulator evaluates the gate. The lane's own ``ring_i`` path, driven
the same way on ``ring_clk``, passed too.

Ruled out, each from the files above:

- drive and sampling: both benches drive on the falling edge with blocking assignments and
  judge on the rising edge, 0.444 ns apart, with the same clock generator;
- the clock path: both input registers sit on the bare ``clk`` after the buffers collapse, with
  no clock gate or scan multiplexer in it;
- an uninitialised bench variable or the random start: the four starts give identical logs;
- the netlist and the flow: equivalence passes, the top with the same structure passes, and the
  same final netlist passes once only the bench's writer changes.

Conclusion and change
=====================

The fault lies in the simulator's handling of writes from class methods, which the sign-off
command uses for the bench. The lane bench now sets its sample pins through a module process
that a named event wakes, as the top's bench drives its inputs from module processes. The pins
change at the same edges as before, and no check, window or run changed. With it the command's
gate-level simulation passes 8 of 8 items (synthesized and final netlists, four runs each, four
starts each), the RTL bench and coverage pass as before, and the lane's ``gatesim``, ``power``
and ``ir`` rows leave the pending list.

Weakness, listed: the bench still writes ``rst_n``, ``ring_rst_n``, ``scan_en``, ``scan_in`` and,
in one unchecked phase, ``ring_i`` from its class. None of them has a gate in front of its first
register in today's netlists, so none fails; a netlist with such a gate would show the same fault.

Power and drop of the lane
==========================

``signoff run signoff/pss_lane.toml --only gatesim,power,ir`` on the frozen lane with the changed
bench (sign-off command 1.6d)::

   PASS  gatesim      8 of 8 items passed, 388 s
   PASS  power        4 of 4 items passed, 423 s
   PASS  ir           2 of 2 items passed, 601 s
   figures: power_mw=50.48 (macro 41.38, logic 9.10), ir_drop_pct=0.344

The command adds the locked 2 mW a bank to each bank's Liberty power (3.2 mW at the workload),
so the banks count 5.2 mW each where the specification's Power paragraph counts 2 mW. With the
banks at 2 mW the lane is 9.1 + 16 = 25.1 mW, the planned 25 mW, which the top's configuration
takes for each lane. The drop, 0.344% against the lane's 0.5% share, is read with the larger
bank power and so errs on the safe side.
