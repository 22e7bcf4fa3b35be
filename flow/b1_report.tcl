source [file join [file dirname [info script]] common.tcl]
set corner $::env(REPORT_CORNER)

# one corner a session, as sign-off times them
set libraries [dict get {ss FLOW_LIBS_SLOW ff FLOW_LIBS_FAST} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# the worst setup and hold path through the output of every cell that the change took; the change
# is revision B1's unless REPORT_CHANGE names another (its list is reports/NAME_change.txt)
set change_name [expr {[info exists ::env(REPORT_CHANGE)] ? $::env(REPORT_CHANGE) : "b1"}]
set record [open $reports/${change_name}_paths_$corner.txt w]
puts $record [format "%-20s %-18s %-20s %9s %9s  %s" role cell master setup_ps hold_ps "worst ends (setup; hold)"]
set change [open $reports/${change_name}_change.txt]
foreach line [split [string trim [read $change]] \n] {
  lassign [split $line \t] role name master
  set checks [list $role -through [get_pins $name/Y]]
  if {[string match SDF* $master]} {
    set checks [list $role -through [get_pins $name/QN] $role/D -to [get_pins $name/D] $role/SI -to [get_pins $name/SI]]
  }
  foreach {label option pin} $checks {
    set result {}
    foreach delay {max min} {
      set paths [find_timing_paths $option $pin -path_delay $delay -sort_by_slack -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend result - -
        continue
      }
      set path [lindex $paths 0]
      lappend result [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
    }
    lassign $result setup setup_end hold hold_end
    puts $record [format "%-20s %-18s %-20s %9s %9s  %s; %s" $label $name $master $setup $hold $setup_end $hold_end]
  }
}
close $change
close $record
