# usage: tclsh flow/eco_check.tcl ECO_REPORT RESULT
lassign $argv report_file result_file

set figures {}
set slacks {}
set handle [open $report_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^(changed register inputs|cells added|spare cells used|cells removed|cells resized|cells moved|nets rerouted)\s+(\d+)} \
         $line -> name value]} {
    dict set figures $name $value
  } elseif {[regexp {^(setup at SS|hold at SS|hold at FF|changed inputs, setup at SS|changed inputs, hold at FF)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} \
         $line -> name frozen copied after]} {
    dict set slacks $name $after
  }
}
close $handle

# The report must show a change that moved and resized no cell of the frozen lane and left no
# negative slack. The result line goes to RESULT, and the exit status is 1 on FAIL.
set faults {}
foreach name {"changed register inputs" "cells added" "cells removed" "cells resized" "cells moved" "nets rerouted"} {
  if {![dict exists $figures $name]} {
    lappend faults "no figure '$name'"
  }
}
foreach name {"setup at SS" "hold at FF" "changed inputs, setup at SS" "changed inputs, hold at FF"} {
  if {![dict exists $slacks $name]} {
    lappend faults "no slack '$name'"
  } elseif {![string is double -strict [dict get $slacks $name]] || [dict get $slacks $name] < 0} {
    lappend faults "$name at [dict get $slacks $name] ps"
  }
}
if {[dict exists $figures "changed register inputs"] && [dict get $figures "changed register inputs"] == 0} {
  lappend faults "no register input changed"
}
foreach name {"cells moved" "cells resized"} {
  if {[dict exists $figures $name] && [dict get $figures $name] > 0} {
    lappend faults "[dict get $figures $name] [lindex $name 1] frozen cells"
  }
}

if {[llength $faults]} {
  set line "FAIL eco report: [join $faults {; }]"
} else {
  set line [format "PASS eco report: %d inputs changed, %d cells added, %d removed, none moved or resized,\
    setup %s ps at SS, hold %s ps at FF" [dict get $figures "changed register inputs"] \
    [dict get $figures "cells added"] [dict get $figures "cells removed"] \
    [dict get $slacks "setup at SS"] [dict get $slacks "hold at FF"]]
}
set result [open $result_file w]
puts $result $line
close $result
puts $line
exit [string match FAIL* $line]
