====================================================
r22: where revision B1's standard-cell power goes
====================================================

Revision B1's power on the locked workload at TT, taken apart before any change of revision C.
The source is the sign-off's own power run of ``pss_lane_b1`` and ``pss_top_b1`` in release 1.3's
clean build (run r21, commit ce9ab5b): its figures by group from each report, and its instance
table with the activity that it was computed with (the run's ``power/instances.tsv`` and
``activity/activity.tcl``), read against each level's final netlist by
``scripts/power_breakdown.py``. The script traces each clock from its port through buffers and
inverters to the clock gates and registers, so each gate's branch (the gate, the buffers below it
and its registers) is counted with the duty of its enable, and it counts unnamed logic with the
registers that its outputs reach. Every instance of the table falls in exactly one row, and the
standard cells add up to the report's total less the banks (9.137 mW in the lane, 3.728 mW at the
top). The full tables, generated, are ``r22/pss_lane_b1_power.rst`` and
``r22/pss_top_b1_power.rst``, with their figures in JSON beside them.

Lane
====

.. list-table:: Lane standard cells, 9.137 mW (``power_mw - macro_power_mw``)
   :header-rows: 1

   * - part
     - registers
     - mW
   * - combine (``u_rotcomb``), gate duty 0.398: registers, branch buffers, logic
     - 1,957 gated, 480 read register
     - 1.827 + 0.403 + 0.857; read register branch 0.180
   * - correlator (``u_corr``), gate duty 0.832: registers, branch buffers, logic
     - 648, and 480 write holding behind 24 gates (duty 0.183)
     - 1.440 + 0.287 + 1.904; holding branches 0.35
   * - clock tree above the gates
     - 51 buffers, 8 of them the banks' clock buffers (0.147 mW)
     - 0.570
   * - registers clocked in every cycle
     - 222 on ``clk`` (control 116, spares 40, ports 15, correlator tag 15, others)
     - 0.353
   * - magnitude, gate duty 0.395
     - 440
     - 0.397 (branch), 0.088 logic
   * - result, delay line
     - 128, 224
     - 0.122, 0.114 (branches)

The lane's reset takes 5.4% of the workload's cycles (``rst_n`` at 1 for 0.946), and every datapath
gate's enable holds ``~rst_n``: the delay line's duty of 0.183 is 0.129 of accepted samples and
0.054 of reset, the read register's 0.167 is 0.113 of reads and 0.054 of reset. Only the result
register among them has a reset, and its value is unspecified while ``res_vld`` is low. The
standard cells draw 4.51 mW in registers, 1.55 mW in clock cells and 3.08 mW in other logic.

Top
===

.. list-table:: Spine standard cells, 3.728 mW
   :header-rows: 1

   * - part
     - registers
     - mW
   * - clock tree above the gates (to the lanes' clock pins, the spine's registers and gates)
     - 131 cells
     - 1.204
   * - registers clocked in every cycle: fan-out, candidate port (egress), ingress
     - 224, 208, 139
     - 0.438, 0.279, 0.252
   * - their output changes per clock edge
     - 0.157, 0.0005, 0.126
     -
   * - collectors and peak lists (gated, duty 0.061)
     - 2,538 and 1,398
     - 0.59 and 0.06 in all
   * - spares (78 ``clk`` flops, 28 ``ring_clk``)
     - 106
     - 0.109

Largest items
=============

- The combine's branch (2.23 mW) and the correlator's (1.73 mW): together 43% of the lane's
  standard cells. In pass A the combine's 702 product registers load a rotation by 1, and the
  correlator's signs take three registers a tap where two carry the information.
- The reset term in the datapath gates' enables: about 0.68 mW of the gated branches' power is
  drawn in the workload's reset cycles, where they load nothing.
- The lane's tree above the gates (0.57 mW), with the banks' clock buffers clocked in every cycle
  while a bank is accessed in 24% of the cycles, and 222 registers on it, most loading seldom.
- The spine's registers clocked in every cycle (1.22 mW with 756 registers): the candidate port
  stages almost never load, and the sample stages load a valid sample in about one cycle in six.

The plan that follows from these items, with each change's estimate, is in the specification,
section Revision C.
