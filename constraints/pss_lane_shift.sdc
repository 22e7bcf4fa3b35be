set clk_period 10000.0
set ring_period 10000.0
source [file join [file dirname [info script]] pss_lane_clocks.sdc]

# shift mode: the scan enable is held high, so every flop takes its scan input and every clock
# gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] pss_lane_ports.sdc]
