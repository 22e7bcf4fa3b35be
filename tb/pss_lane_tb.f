--timescale 1ns/1ps
rtl/pss_pkg.sv
rtl/pss_replica_pkg.sv
rtl/pss_sync.sv
rtl/pss_clock_gate.sv
rtl/pss_sram_128x64.sv
rtl/pss_delay_line.sv
rtl/pss_correlator.sv
rtl/pss_lane_ctrl.sv
rtl/pss_rotcomb.sv
rtl/pss_magnitude.sv
rtl/pss_result.sv
rtl/pss_lane_regs.sv
rtl/pss_lane.sv
tb/fakeram7_128x64.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
model/pss_model_pkg.sv
tb/pss_tb_pkg.sv
tb/pss_lane_tb.sv
