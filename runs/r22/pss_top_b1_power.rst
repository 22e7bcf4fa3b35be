Top, revision B1 (pss_top_b1)
=============================

Configuration ``pss_top_b1``, 203.7 mW on the run test=workload, mode func, corner TT.

.. list-table:: The sign-off's figures by group (mW)
   :header-rows: 1

   * - total
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro
     - standard cells (total - macro)
   * - 203.728
     - 2.280
     - 1.435
     - 0.013
     - 1.374
     - 1.611
     - 0.743
     - 200.000
     - 3.728

Standard cells in the instance table: 3.728 mW (the report's total less macro: 3.728 mW).

.. list-table:: Clock tree above the gates
   :header-rows: 1

   * - clock
     - buffers and inverters
     - power (mW)
     - registers on it directly
     - their power (mW)
     - gates on it
   * - ``clk``
     - 131
     - 1.204
     - 756
     - 1.223
     - 56
   * - ``ring_clk``
     - 68
     - 0.037
     - 716
     - 0.044
     - 0

.. list-table:: Clock-gate branches (the gate, its branch's buffers and registers)
   :header-rows: 1

   * - gate
     - enable duty
     - registers
     - gate (mW)
     - branch buffers (mW)
     - registers (mW)
     - branch total (mW)
   * - ``u_collect1.g_lane[0].u_carry_gate``
     - 0.061
     - 128
     - 0.001
     - 0.005
     - 0.021
     - 0.027
   * - ``u_collect0.u_sum_gate``
     - 0.061
     - 144
     - 0.001
     - 0.005
     - 0.018
     - 0.024
   * - ``u_collect0.g_lane[0].u_carry_gate``
     - 0.061
     - 128
     - 0.001
     - 0.005
     - 0.018
     - 0.024
   * - ``u_collect1.u_sum_gate``
     - 0.061
     - 144
     - 0.001
     - 0.005
     - 0.018
     - 0.024
   * - ``u_collect1.g_lane[2].u_carry_gate``
     - 0.061
     - 128
     - 0.001
     - 0.005
     - 0.018
     - 0.024
   * - ``u_collect0.g_lane[2].u_carry_gate``
     - 0.061
     - 128
     - 0.001
     - 0.004
     - 0.018
     - 0.023
   * - ``u_collect1.g_lane[1].u_carry_gate``
     - 0.061
     - 128
     - 0.001
     - 0.005
     - 0.018
     - 0.023
   * - ``u_collect0.g_lane[1].u_carry_gate``
     - 0.061
     - 128
     - 0.001
     - 0.005
     - 0.017
     - 0.023
   * - ``u_collect0.g_lane[3].u_carry_gate``
     - 0.061
     - 128
     - 0.001
     - 0.005
     - 0.016
     - 0.022
   * - ``u_collect1.g_lane[0].u_capture_gate``
     - 0.061
     - 128
     - 0.001
     - 0.006
     - 0.015
     - 0.021
   * - ``u_collect1.g_lane[3].u_carry_gate``
     - 0.061
     - 128
     - 0.001
     - 0.004
     - 0.016
     - 0.021
   * - ``u_collect0.g_lane[0].u_capture_gate``
     - 0.061
     - 128
     - 0.001
     - 0.005
     - 0.015
     - 0.021
   * - ``u_collect0.g_lane[2].u_capture_gate``
     - 0.061
     - 128
     - 0.001
     - 0.005
     - 0.015
     - 0.021
   * - ``u_collect1.g_lane[1].u_capture_gate``
     - 0.061
     - 128
     - 0.001
     - 0.005
     - 0.015
     - 0.020
   * - ``u_collect0.g_lane[3].u_capture_gate``
     - 0.061
     - 128
     - 0.001
     - 0.005
     - 0.015
     - 0.020
   * - ``u_collect1.g_lane[3].u_capture_gate``
     - 0.061
     - 128
     - 0.001
     - 0.004
     - 0.015
     - 0.020
   * - ``u_collect0.g_lane[1].u_capture_gate``
     - 0.061
     - 128
     - 0.001
     - 0.004
     - 0.015
     - 0.020
   * - ``u_collect1.g_lane[2].u_capture_gate``
     - 0.061
     - 128
     - 0.001
     - 0.004
     - 0.015
     - 0.020
   * - ``u_collect0.u_pick_gate``
     - 0.061
     - 42
     - 0.001
     - 0.001
     - 0.006
     - 0.008
   * - ``u_collect1.u_pick_gate``
     - 0.061
     - 42
     - 0.001
     - 0.001
     - 0.006
     - 0.008
   * - ``u_collect0.u_best_gate``
     - 0.030
     - 24
     - 0.000
     - 0.001
     - 0.002
     - 0.003
   * - ``u_collect1.u_best_gate``
     - 0.032
     - 24
     - 0.000
     - 0.000
     - 0.002
     - 0.003
   * - ``u_peaklist0.u_new_gate``
     - 0.018
     - 40
     - 0.000
     - 0.001
     - 0.001
     - 0.003
   * - ``u_peaklist1.u_new_gate``
     - 0.018
     - 40
     - 0.000
     - 0.001
     - 0.001
     - 0.003
   * - ``u_peaklist0.g_entry[10].u_entry_gate``
     - 0.015
     - 41
     - 0.000
     - 0.001
     - 0.001
     - 0.002
   * - ``u_peaklist0.g_entry[14].u_entry_gate``
     - 0.015
     - 41
     - 0.000
     - 0.001
     - 0.001
     - 0.002
   * - ``u_peaklist0.g_entry[11].u_entry_gate``
     - 0.015
     - 41
     - 0.000
     - 0.001
     - 0.001
     - 0.002
   * - ``u_peaklist0.g_entry[12].u_entry_gate``
     - 0.015
     - 41
     - 0.000
     - 0.001
     - 0.001
     - 0.002
   * - ``u_peaklist0.g_entry[13].u_entry_gate``
     - 0.015
     - 41
     - 0.000
     - 0.001
     - 0.001
     - 0.002
   * - ``u_peaklist0.g_entry[15].u_entry_gate``
     - 0.015
     - 41
     - 0.000
     - 0.001
     - 0.001
     - 0.002
   * - ``u_peaklist1.g_entry[14].u_entry_gate``
     - 0.015
     - 41
     - 0.000
     - 0.001
     - 0.001
     - 0.002
   * - ``u_peaklist1.g_entry[15].u_entry_gate``
     - 0.015
     - 41
     - 0.000
     - 0.001
     - 0.001
     - 0.002
   * - ``u_peaklist1.g_entry[13].u_entry_gate``
     - 0.015
     - 41
     - 0.000
     - 0.001
     - 0.001
     - 0.002
   * - ``u_peaklist1.g_entry[12].u_entry_gate``
     - 0.014
     - 41
     - 0.000
     - 0.001
     - 0.001
     - 0.002
   * - ``u_peaklist1.g_entry[11].u_entry_gate``
     - 0.014
     - 41
     - 0.000
     - 0.001
     - 0.001
     - 0.002
   * - ``u_peaklist0.g_entry[8].u_entry_gate``
     - 0.014
     - 41
     - 0.000
     - 0.001
     - 0.001
     - 0.002
   * - ``u_peaklist1.g_entry[10].u_entry_gate``
     - 0.014
     - 41
     - 0.000
     - 0.001
     - 0.001
     - 0.002
   * - ``u_peaklist0.g_entry[7].u_entry_gate``
     - 0.014
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.002
   * - ``u_peaklist0.g_entry[6].u_entry_gate``
     - 0.013
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.002
   * - ``u_peaklist0.g_entry[9].u_entry_gate``
     - 0.015
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.002
   * - ``u_peaklist0.g_entry[5].u_entry_gate``
     - 0.013
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.002
   * - ``u_peaklist1.g_entry[8].u_entry_gate``
     - 0.013
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.002
   * - ``u_peaklist1.g_entry[7].u_entry_gate``
     - 0.013
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.002
   * - ``u_peaklist0.g_entry[4].u_entry_gate``
     - 0.013
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.002
   * - ``u_peaklist1.g_entry[6].u_entry_gate``
     - 0.013
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.002
   * - ``u_peaklist1.g_entry[5].u_entry_gate``
     - 0.013
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.002
   * - ``u_peaklist0.g_entry[3].u_entry_gate``
     - 0.012
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.002
   * - ``u_peaklist1.g_entry[4].u_entry_gate``
     - 0.012
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.002
   * - ``u_peaklist1.g_entry[9].u_entry_gate``
     - 0.014
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.002
   * - ``u_peaklist1.g_entry[3].u_entry_gate``
     - 0.012
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.002
   * - ``u_peaklist1.g_entry[2].u_entry_gate``
     - 0.012
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.002
   * - ``u_peaklist0.g_entry[1].u_entry_gate``
     - 0.012
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.002
   * - ``u_peaklist1.g_entry[1].u_entry_gate``
     - 0.011
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.002
   * - ``u_peaklist0.g_entry[2].u_entry_gate``
     - 0.012
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.001
   * - ``u_peaklist0.g_entry[0].u_entry_gate``
     - 0.011
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.001
   * - ``u_peaklist1.g_entry[0].u_entry_gate``
     - 0.011
     - 41
     - 0.000
     - 0.000
     - 0.001
     - 0.001

.. list-table:: Units (unnamed logic counted with the registers that it feeds)
   :header-rows: 1

   * - unit
     - registers
     - registers (mW)
     - clock cells (mW)
     - logic (mW)
     - cells
     - standard cells (mW)
   * - clock tree
     - 0
     - 0.000
     - 1.347
     - 0.000
     - 412
     - 1.347
   * - u_ingress
     - 139
     - 0.252
     - 0.000
     - 0.290
     - 738
     - 0.542
   * - u_fanout
     - 224
     - 0.438
     - 0.000
     - 0.061
     - 487
     - 0.500
   * - u_collect1
     - 1269
     - 0.206
     - 0.006
     - 0.082
     - 4733
     - 0.293
   * - u_collect0
     - 1269
     - 0.204
     - 0.006
     - 0.082
     - 4647
     - 0.292
   * - u_egress
     - 208
     - 0.279
     - 0.000
     - 0.002
     - 1649
     - 0.281
   * - spares
     - 106
     - 0.109
     - 0.000
     - 0.000
     - 1085
     - 0.109
   * - u_ring_spine
     - 693
     - 0.067
     - 0.000
     - 0.001
     - 1948
     - 0.068
   * - u_lane3
     - 0
     - 0.000
     - 0.000
     - 0.066
     - 173
     - 0.066
   * - u_peaklist0
     - 699
     - 0.019
     - 0.007
     - 0.005
     - 2635
     - 0.032
   * - u_lane2
     - 0
     - 0.000
     - 0.000
     - 0.031
     - 125
     - 0.031
   * - u_peaklist1
     - 699
     - 0.018
     - 0.007
     - 0.005
     - 2677
     - 0.031
   * - u_lane7
     - 0
     - 0.000
     - 0.000
     - 0.030
     - 145
     - 0.030
   * - u_lane1
     - 0
     - 0.000
     - 0.000
     - 0.027
     - 125
     - 0.027
   * - u_lane5
     - 0
     - 0.000
     - 0.000
     - 0.025
     - 152
     - 0.025
   * - u_rstgen
     - 26
     - 0.019
     - 0.000
     - 0.000
     - 42
     - 0.019
   * - u_lane6
     - 0
     - 0.000
     - 0.000
     - 0.019
     - 123
     - 0.019
   * - u_lane4
     - 0
     - 0.000
     - 0.000
     - 0.007
     - 102
     - 0.007
   * - u_lane0
     - 0
     - 0.000
     - 0.000
     - 0.006
     - 70
     - 0.006
   * - ports and ties
     - 0
     - 0.000
     - 0.000
     - 0.003
     - 612
     - 0.003

.. list-table:: Registers clocked in every cycle (no gate), by unit
   :header-rows: 1

   * - unit
     - clock
     - registers
     - power (mW)
     - output changes per clock edge
   * - u_fanout
     - ``clk``
     - 224
     - 0.438
     - 0.157
   * - u_egress
     - ``clk``
     - 208
     - 0.279
     - 0.001
   * - u_ingress
     - ``clk``
     - 139
     - 0.252
     - 0.126
   * - spares
     - ``clk``
     - 78
     - 0.107
     - nan
   * - u_collect1
     - ``clk``
     - 35
     - 0.047
     - 0.003
   * - u_collect0
     - ``clk``
     - 35
     - 0.047
     - 0.003
   * - u_ring_spine
     - ``ring_clk``
     - 675
     - 0.042
     - 0.006
   * - u_ring_spine
     - ``clk``
     - 18
     - 0.025
     - 0.000
   * - u_rstgen
     - ``clk``
     - 13
     - 0.018
     - 0.000
   * - u_peaklist1
     - ``clk``
     - 3
     - 0.004
     - 0.003
   * - u_peaklist0
     - ``clk``
     - 3
     - 0.004
     - 0.003
   * - spares
     - ``ring_clk``
     - 28
     - 0.002
     - nan
   * - u_rstgen
     - ``ring_clk``
     - 13
     - 0.001
     - 0.001

