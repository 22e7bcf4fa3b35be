Lane, revision B1 (pss_lane_b1)
===============================

Configuration ``pss_lane_b1``, 50.52 mW on the run test=workload, mode func, corner TT.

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
   * - 50.524
     - 29.780
     - 3.706
     - 1.038
     - 1.548
     - 4.507
     - 3.082
     - 41.387
     - 9.137

Standard cells in the instance table: 9.137 mW (the report's total less macro: 9.137 mW).

.. list-table:: Clock tree above the gates
   :header-rows: 1

   * - clock
     - buffers and inverters
     - power (mW)
     - registers on it directly
     - their power (mW)
     - gates on it
   * - ``clk``
     - 51
     - 0.570
     - 222
     - 0.353
     - 30
   * - ``ring_clk``
     - 4
     - 0.003
     - 82
     - 0.006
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
   * - ``u_rotcomb.u_gate``
     - 0.398
     - 1957
     - 0.001
     - 0.403
     - 1.827
     - 2.231
   * - ``u_corr.u_gate``
     - 0.832
     - 648
     - 0.002
     - 0.287
     - 1.440
     - 1.730
   * - ``u_mag.u_gate``
     - 0.395
     - 440
     - 0.001
     - 0.089
     - 0.307
     - 0.397
   * - ``u_rotcomb.u_read_gate``
     - 0.167
     - 480
     - 0.001
     - 0.046
     - 0.133
     - 0.180
   * - ``u_result.u_gate``
     - 0.394
     - 128
     - 0.001
     - 0.033
     - 0.088
     - 0.122
   * - ``u_delay.u_gate``
     - 0.183
     - 224
     - 0.001
     - 0.028
     - 0.085
     - 0.114
   * - ``u_corr.g_hold[0].g_root[2].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.012
     - 0.015
   * - ``u_corr.g_hold[0].g_root[1].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.003
     - 0.012
     - 0.015
   * - ``u_corr.g_hold[3].g_root[0].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.012
     - 0.015
   * - ``u_corr.g_hold[7].g_root[0].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.012
     - 0.015
   * - ``u_corr.g_hold[1].g_root[0].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.012
     - 0.015
   * - ``u_corr.g_hold[0].g_root[0].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.015
   * - ``u_corr.g_hold[7].g_root[1].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.015
   * - ``u_corr.g_hold[3].g_root[1].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.015
   * - ``u_corr.g_hold[6].g_root[2].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.015
   * - ``u_corr.g_hold[7].g_root[2].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.015
   * - ``u_corr.g_hold[2].g_root[1].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.014
   * - ``u_corr.g_hold[1].g_root[2].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.014
   * - ``u_corr.g_hold[6].g_root[0].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.014
   * - ``u_corr.g_hold[3].g_root[2].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.014
   * - ``u_corr.g_hold[2].g_root[2].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.014
   * - ``u_corr.g_hold[5].g_root[1].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.014
   * - ``u_corr.g_hold[4].g_root[0].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.014
   * - ``u_corr.g_hold[5].g_root[2].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.014
   * - ``u_corr.g_hold[4].g_root[2].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.014
   * - ``u_corr.g_hold[6].g_root[1].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.014
   * - ``u_corr.g_hold[4].g_root[1].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.014
   * - ``u_corr.g_hold[2].g_root[0].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.014
   * - ``u_corr.g_hold[5].g_root[0].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.014
   * - ``u_corr.g_hold[1].g_root[1].u_gate``
     - 0.183
     - 20
     - 0.001
     - 0.002
     - 0.011
     - 0.014

.. list-table:: Units (unnamed logic counted with the registers that it feeds)
   :header-rows: 1

   * - unit
     - registers
     - registers (mW)
     - clock cells (mW)
     - logic (mW)
     - cells
     - standard cells (mW)
   * - u_corr
     - 1143
     - 1.736
     - 0.027
     - 1.904
     - 5567
     - 3.667
   * - u_rotcomb
     - 2453
     - 1.982
     - 0.002
     - 0.857
     - 8649
     - 2.841
   * - clock tree
     - 0
     - 0.000
     - 1.367
     - 0.000
     - 207
     - 1.367
   * - u_mag
     - 444
     - 0.313
     - 0.001
     - 0.088
     - 1571
     - 0.403
   * - u_ctrl
     - 116
     - 0.187
     - 0.000
     - 0.060
     - 459
     - 0.247
   * - u_delay
     - 224
     - 0.085
     - 0.001
     - 0.034
     - 576
     - 0.120
   * - u_result
     - 130
     - 0.091
     - 0.001
     - 0.025
     - 571
     - 0.117
   * - spares
     - 42
     - 0.055
     - 0.000
     - 0.010
     - 586
     - 0.065
   * - top-level registers
     - 16
     - 0.034
     - 0.000
     - 0.016
     - 69
     - 0.050
   * - u_regs
     - 93
     - 0.025
     - 0.000
     - 0.001
     - 275
     - 0.026
   * - ports and ties
     - 0
     - 0.000
     - 0.000
     - 0.025
     - 336
     - 0.025
   * - u_bank6_clock_buffer
     - 0
     - 0.000
     - 0.019
     - 0.000
     - 1
     - 0.019
   * - u_bank7_clock_buffer
     - 0
     - 0.000
     - 0.018
     - 0.000
     - 1
     - 0.018
   * - u_bank5_clock_buffer
     - 0
     - 0.000
     - 0.018
     - 0.000
     - 1
     - 0.018
   * - u_bank4_clock_buffer
     - 0
     - 0.000
     - 0.018
     - 0.000
     - 1
     - 0.018
   * - u_bank2_clock_buffer
     - 0
     - 0.000
     - 0.018
     - 0.000
     - 1
     - 0.018
   * - u_bank3_clock_buffer
     - 0
     - 0.000
     - 0.018
     - 0.000
     - 1
     - 0.018
   * - u_bank1_clock_buffer
     - 0
     - 0.000
     - 0.018
     - 0.000
     - 1
     - 0.018
   * - u_bank0_clock_buffer
     - 0
     - 0.000
     - 0.018
     - 0.000
     - 1
     - 0.018
   * - u_bank4
     - 0
     - 0.000
     - 0.000
     - 0.009
     - 73
     - 0.009
   * - u_bank3
     - 0
     - 0.000
     - 0.000
     - 0.008
     - 68
     - 0.008
   * - u_bank0
     - 0
     - 0.000
     - 0.000
     - 0.008
     - 67
     - 0.008
   * - u_bank2
     - 0
     - 0.000
     - 0.000
     - 0.008
     - 68
     - 0.008
   * - u_bank1
     - 0
     - 0.000
     - 0.000
     - 0.008
     - 67
     - 0.008
   * - u_bank6
     - 0
     - 0.000
     - 0.000
     - 0.008
     - 69
     - 0.008
   * - u_bank7
     - 0
     - 0.000
     - 0.000
     - 0.007
     - 67
     - 0.007
   * - u_bank5
     - 0
     - 0.000
     - 0.000
     - 0.007
     - 67
     - 0.007

.. list-table:: Registers clocked in every cycle (no gate), by unit
   :header-rows: 1

   * - unit
     - clock
     - registers
     - power (mW)
     - output changes per clock edge
   * - u_ctrl
     - ``clk``
     - 116
     - 0.187
     - 0.065
   * - spares
     - ``clk``
     - 40
     - 0.055
     - 0.000
   * - top-level registers
     - ``clk``
     - 15
     - 0.034
     - 0.177
   * - u_corr
     - ``clk``
     - 15
     - 0.027
     - 0.130
   * - u_rotcomb
     - ``clk``
     - 16
     - 0.023
     - 0.029
   * - u_regs
     - ``clk``
     - 14
     - 0.019
     - 0.000
   * - u_mag
     - ``clk``
     - 4
     - 0.006
     - 0.029
   * - u_regs
     - ``ring_clk``
     - 79
     - 0.005
     - 0.050
   * - u_result
     - ``clk``
     - 2
     - 0.003
     - 0.029
   * - spares
     - ``ring_clk``
     - 2
     - 0.000
     - 0.000
   * - top-level registers
     - ``ring_clk``
     - 1
     - 0.000
     - 0.003

