# The top's timing views take the flow's constraints, with scan_en free as in the lane's views, so
# that the models keep the shift arcs through the clock gates and scan muxes. A chip that places
# the top holds scan_en by case analysis itself.

# The views carry no driving cell, because write_timing_model folds the clock port's driver into
# every arc and the chip brings its own drivers. Loads and port budgets stay as in the flow.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] pss_top_flow.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
