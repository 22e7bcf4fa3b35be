# an early abstract of the lane, taken from its placed database until its own views exist: the
# outline, pins and supply straps are final, the timing has no clock tree and no routed wires,
# so every figure that rests on it is an estimate
source [file join [file dirname [info script]] common.tcl]
set corner $::env(ABSTRACT_CORNER)
set views $::env(ABSTRACT_VIEWS)
file mkdir $views

foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# the view carries no driving cell, since write_timing_model would fold it into every arc and the
# top brings its own drivers
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_ROUTING_LAYERS)
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
