set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the banks have a typical Liberty view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

source /opt/signoff/sdc.tcl
set outside_share 0.55
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set clk_budget [expr {$outside_share * $clk_period}]
set ring_budget [expr {$outside_share * $ring_period}]

# sample port and reset
set_input_delay {*}$clk_outside -max $clk_budget [get_ports {rst_n smp_vld smp_first smp_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {rst_n smp_vld smp_first smp_data[*]}]

# result port and configuration status
set_output_delay {*}$clk_outside -max $clk_budget [get_ports {res_vld res_sop res_data[*] cfg_ready}]
set_output_delay {*}$clk_outside -min 0 [get_ports {res_vld res_sop res_data[*] cfg_ready}]

# register ring
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {ring_rst_n ring_i[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_rst_n ring_i[*]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_o[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_o[*]}]

# scan, chains 0 to 6 on clk and chain 7 on ring_clk
set clk_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set clk_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_input_delay {*}$clk_outside -max $clk_budget [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max $clk_budget [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# scan enable
if {![info exists scan_enable_share]} {
  set scan_enable_share $outside_share
}
set_input_delay {*}$clk_outside -max [expr {$scan_enable_share * $clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
