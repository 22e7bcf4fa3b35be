# the top's shift constraints with both clocks ten times as fast as the tester's 100 MHz, which
# the scan paths' 4 ns port budgets and the lane crossings cannot meet
rename create_clock fast_create_clock
proc create_clock {args} {
  set at [expr {[lsearch -exact $args -period] + 1}]
  uplevel 1 [list fast_create_clock {*}[lreplace $args $at $at [expr {[lindex $args $at] / 10.0}]]]
}
source [file join [file dirname [info script]] .. .. constraints pss_top_shift.sdc]
rename create_clock {}
rename fast_create_clock create_clock
