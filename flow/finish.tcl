source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set ::clock_tree_built 1
open_stage 5_route
set_propagated_clock [all_clocks]

# fillers only: the kit's decap cells carry metal that a routed row can collide with
filler_placement $::env(FLOW_FILL_CELLS)
global_connect
check_placement -verbose

save_stage 6_final
set physical [list $::env(FLOW_TAP_CELL) {*}$::env(FLOW_FILL_CELLS)]
write_verilog -remove_cells $physical $build/6_final.v

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage 6_final
