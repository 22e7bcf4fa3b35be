# Worst slack of each class of paths in a routed level, at one corner a session: setup at SS or
# hold at FF, on the level's extracted wires and the given constraints. The classes follow the
# pipeline: bank reads and writes, the lane's stages, the spine's stages, ports and the lanes'
# edges. Written to reports/path_classes_CORNER.txt.
#
# env: FLOW_* of the level (make flow-env), CLASSES_CORNER ss or ff, CLASSES_SDC the constraints
# (the flow's: the layout tool's timer reads some paths too slow under the func mode's case analysis)
source [file join [file dirname [info script]] common.tcl]
set corner $::env(CLASSES_CORNER)
foreach lib $::env([dict get {ss FLOW_LIBS_SLOW ff FLOW_LIBS_FAST} $corner]) {
  read_liberty $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CLASSES_SDC)
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
set delay [dict get {ss max ff min} $corner]

proc data_ends {pattern} {
  get_pins -quiet -of_objects [get_cells -quiet -hierarchical $pattern] \
    -filter "direction == input && name != CLK && name != clk"
}

set macro_master $::env(FLOW_BANK_MASTER)
set macros [get_cells -quiet -hierarchical -filter "ref_name == $macro_master"]
set classes {}
if {$level eq "pss_lane"} {
  set bank_clocks [get_pins -quiet -of_objects $macros -filter "name == clk"]
  set bank_inputs [get_pins -quiet -of_objects $macros -filter "direction == input && name != clk"]
  lappend classes "bank reads"        [list -from $bank_clocks]
  lappend classes "bank writes"       [list -to $bank_inputs]
  foreach {name unit} {"delay line" u_delay "correlator" u_corr "rotate-combine" u_rotcomb
                       "magnitude" u_mag "result" u_result "control" u_ctrl "registers" u_regs} {
    lappend classes "$name (to $unit)" [list -to [data_ends $unit.*]]
  }
  lappend classes "input ports"       [list -from [lsearch -all -inline -not -regexp [all_inputs] {clk}]]
  lappend classes "output ports"      [list -to [all_outputs]]
} else {
  set lane_inputs [get_pins -quiet -of_objects $macros -filter "direction == input"]
  set lane_outputs [get_pins -quiet -of_objects $macros -filter "direction == output"]
  lappend classes "lane outputs to the spine" [list -from $lane_outputs]
  lappend classes "spine to lane inputs"      [list -to $lane_inputs]
  foreach {name unit} {"ingress" u_ingress "fanout" u_fanout "collectors' sums" u_collect*
                       "peak-list insertion" u_peaklist* "egress" u_egress "ring spine" u_ring_spine
                       "reset" u_rstgen} {
    lappend classes "$name (to $unit)" [list -to [data_ends $unit.*]]
  }
  lappend classes "sample port in (s_valid, s_data)" [list -from [get_ports {s_valid s_data[*]}]]
  lappend classes "sample port out (s_ready)"        [list -to [get_ports s_ready]]
  lappend classes "candidate port in (c_ready)"      [list -from [get_ports c_ready]]
  lappend classes "candidate port out (c_valid, c_data)" [list -to [get_ports {c_valid c_data[*]}]]
}

set out [open $reports/path_classes_$corner.txt w]
puts $out [format "# %s, %s at %s, constraints %s" $level [dict get {max setup min hold} $delay] \
  [string toupper $corner] $::env(CLASSES_SDC)]
puts $out [format "%-40s %10s  %s" class "slack ps" "worst path (start -> end)"]
foreach {name arguments} $classes {
  set list [lindex $arguments 1]
  if {![llength $list]} {
    puts $out [format "%-40s %10s  %s" $name - "no pins"]
    continue
  }
  set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $out [format "%-40s %10s  %s" $name - "no timed path"]
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-40s %10.1f  %s -> %s" $name [get_property $path slack] $start $end]
}
close $out
puts "written $reports/path_classes_$corner.txt"
