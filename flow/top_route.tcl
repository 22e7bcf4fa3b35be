source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] top_insertion.tcl]
set ::clock_tree_built 1
open_stage 4_cts
if {[info exists ::env(FLOW_HOLD_PAD_SDC)]} {
  source $::env(FLOW_HOLD_PAD_SDC)
}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# global route; the lanes' abstracts block M1 to M6, so only M7 crosses them
set_global_routing_layer_adjustment $::env(FLOW_ROUTING_LAYERS) $::env(FLOW_ROUTING_ADJUSTMENT)
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on the global routes, rerouting what it changes
global_route -start_incremental
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN)
# with FLOW_HOLD_MISSED_ONLY, ends that already meet the margin get no padding in hand
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) \
  {*}[expr {[info exists ::env(FLOW_HOLD_MISSED_ONLY)] ? "-hold_missed_only" : ""}]
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_route

# The kit's technology LEF has no antenna rules, so the check finds nothing to repair. It runs
# anyway, so that a kit with rules stops here.
set antennas [check_antennas -report_file $reports/5_antennas_global.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes"
}

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/5_antennas.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after detailed routing"
}
save_stage 5_route

# figures on extracted wires, after the database is saved
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_insertion $reports/5_route_insertion.rpt
report_stage 5_route
