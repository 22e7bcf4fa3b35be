set clk_period 888.8
set ring_period 20000.0
source [file join [file dirname [info script]] pss_lane_clocks.sdc]

# mission mode: the scan enable is held low, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pss_lane_ports.sdc]
