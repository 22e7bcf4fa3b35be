source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEWS_CORNER)
set source $::env(VIEWS_SOURCE)
set views $build/views
file mkdir $views

# one corner a session, or the views mix the corners' clock-to-output times
set libraries [dict get {ss FLOW_LIBS_SLOW tt FLOW_LIBS_TYPICAL ff FLOW_LIBS_FAST} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $build/$source.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEWS_SDC)
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# routed wires are extracted; a database from before routing is estimated on its placement
if {[string match 4_* $source]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/${level}_$corner.spef
  read_spef $views/${level}_$corner.spef
}

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells [list $::env(FLOW_TAP_CELL) {*}$::env(FLOW_FILL_CELLS)] $views/$level.v
}
