set out $::env(POWER_OUT)
file mkdir $out
set result [open $out/power.txt w]

proc give_up {text} {
  puts $::result "FAIL cannot run, $text"
  close $::result
  puts "cannot run: $text"
  exit 1
}

foreach file [concat $::env(POWER_LIBS) $::env(POWER_NETLIST) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_VCD) \
                $::env(POWER_READ_ACTIVITY)] {
  if {![file isfile $file]} {
    give_up "$file is missing"
  }
}

if {[catch {

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# activity of every net from the gate-level run, the clocks included
source $::env(POWER_READ_ACTIVITY)
report_activity_annotation -report_unannotated > $out/annotation.txt
report_power -digits 6 > $out/power.rpt

# standard cells are the total less the macro group, which holds the eight banks
set groups {}
set report [open $out/power.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
         -> group internal switching leakage total]} {
    dict set groups $group [expr {$total * 1e3}]
  }
}
close $report
foreach group {Total Macro Clock} {
  if {![dict exists $groups $group]} {
    give_up "no $group row in $out/power.rpt"
  }
}

# pins that the dump left without an activity of their own
set annotation [open $out/annotation.txt]
set unannotated ""
regexp -line {^unannotated\s+(\d+)} [read $annotation] -> unannotated
close $annotation
if {$unannotated eq ""} {
  give_up "no count of unannotated pins in $out/annotation.txt"
}

puts $result [format "cells_mw %.4f total_mw %.4f macro_mw %.4f clock_mw %.4f unannotated %d" \
  [expr {[dict get $groups Total] - [dict get $groups Macro]}] [dict get $groups Total] \
  [dict get $groups Macro] [dict get $groups Clock] $unannotated]
close $result

} message]} {
  give_up "$message ([lindex [split $::errorInfo \n] end])"
}
