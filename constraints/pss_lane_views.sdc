set clk_period 888.8
set ring_period 20000.0
source [file join [file dirname [info script]] pss_lane_clocks.sdc]

# No case analysis on scan_en here, unlike the func mode. With scan_en held low, the layout
# tool's timer took other arcs through some AO and OA cells of the combine's adders and read the
# routed lane 126.5 ps short at SS, where the open timer of sign-off reads +18.8 ps on the same
# layout; both agree when scan_en is free. The top holds scan_en by case analysis itself, which
# reaches the lane through its pin, and scan_en only has to arrive within a clk period.
set scan_enable_share 0.0

# The timing views carry no driving cell, because write_timing_model folds the clock port's
# driver into every arc and the top brings its own drivers. The port budgets are those of the
# mission mode, read with set_driving_cell passed over.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] pss_lane_ports.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
