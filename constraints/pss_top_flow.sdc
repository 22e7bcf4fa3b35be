# clocks
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the banks have a typical view only, so they take twice the derate (flat runs only, a lane view hides them)
set typical_only [get_lib_cells -quiet */fakeram7_128x64]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

source /opt/signoff/sdc.tcl

# sample port
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 400 [get_ports {s_valid s_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {s_valid s_data[*]}]
set_output_delay {*}$clk_outside -max 400 [get_ports s_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_ready]

# candidate port
set_input_delay {*}$clk_outside -max 445 [get_ports c_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports c_ready]
set_output_delay {*}$clk_outside -max 445 [get_ports {c_valid c_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {c_valid c_data[*]}]

# register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 8000 [get_ports {ring_i[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_i[*]}]
set_output_delay {*}$ring_outside -max 8000 [get_ports {ring_o[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_o[*]}]

# resets, each with an input delay here only so that the placer and repairs see its first
# synchronizer stage as constrained; the bounds below replace the delay on every path
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# rst_n is asynchronous and reaches only the first stage of its synchronizer; one clk period keeps it near the port
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer takes any arrival, so there is no hold relation
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and reaches only the first stage of its synchronizer; bounded like rst_n
set_max_delay 888.8 -ignore_clock_latency -from [get_ports ring_rst_n]
# the synchronizer takes any arrival, so there is no hold relation
set_false_path -hold -from [get_ports ring_rst_n]

# clock crossings
# clk reaches ring_clk only through synchronizers or registers held behind a synchronized request; one clk period bounds the skew between them
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk reaches clk only through synchronizers or registers held behind a synchronized request; bounded like the other direction
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# scan enable, left free here so that the clock gates pass edges and shift paths get hold repair
set_input_delay {*}$clk_outside 0 [get_ports scan_en]
# scan_en changes only between shift and capture, with the clocks at rest, so its paths take ten clk periods (within one shift period) into either domain
set_max_delay 8888 -ignore_clock_latency -from [get_ports scan_en]
# for the same reason it has no hold relation
set_false_path -hold -from [get_ports scan_en]

# scan ports, chain 7 of each level on ring_clk
set clk_scan_in {}
set clk_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 72} {incr bit} {
  if {$bit % 8 == 7} {
    lappend ring_scan_in scan_in[$bit]
    lappend ring_scan_out scan_out[$bit]
  } else {
    lappend clk_scan_in scan_in[$bit]
    lappend clk_scan_out scan_out[$bit]
  }
}
set_input_delay {*}$clk_outside 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside 0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_outside 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside 0 [get_ports $ring_scan_out]
