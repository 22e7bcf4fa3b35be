# Static drop of the lane's rails at TT, fed only at the top's M7 stub points on the lane's M6
# straps, with each bank at its specified power. It stands in while the sign-off command gives
# the lane no power figure (signoff/pending).
set db_file $::env(LANE_IR_DB)
set spef $::env(LANE_IR_SPEF)
set sdc $::env(LANE_IR_SDC)
set sources $::env(LANE_IR_SOURCES)
set bank_mw $::env(LANE_IR_BANK_MW)
set activity $::env(LANE_IR_ACTIVITY)
set limit $::env(LANE_IR_LIMIT_PCT)
set volts $::env(LANE_IR_VOLTS)
set out $::env(LANE_IR_OUT)
file mkdir $out
set result [open $::env(LANE_IR_RESULT) w]

proc give_up {text} {
  puts $::result "FAIL lane-ir: cannot run, $text"
  close $::result
  puts "cannot run: $text"
  exit 1
}

foreach file [concat $::env(LANE_IR_LIBS) $db_file $spef $sdc $sources] {
  if {![file isfile $file]} {
    give_up "$file is missing"
  }
}
foreach lib $::env(LANE_IR_LIBS) {
  read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

# the banks at their specified power in place of their single Liberty view's
set block [ord::get_db_block]
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_mw * 1e-3}]
    incr banks
  }
}
if {$banks != 8} {
  give_up "found $banks banks, not 8"
}
report_power > $out/power.rpt

# the feed points, as the top's stubs land on the lane: "[LAYER, x, y]" rows under each rail
set text [read [set file [open $sources]]]
close $file
set worst {}
foreach rail {VDD VSS} {
  set start [string first "sources.$rail = \[" $text]
  set end [string first "\n\]" $text $start]
  if {$start < 0 || $end < 0} {
    give_up "no sources.$rail in $sources"
  }
  set rows [string range $text $start $end]
  set points [regexp -all -inline {\[\s*"M6"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $rows]
  if {[llength $points] == 0} {
    give_up "no M6 source rows for $rail in $sources"
  }
  set vsrc [open $out/$rail.vsrc w]
  foreach {all x y} $points {
    puts $vsrc "$x, $y, 0.5, [expr {$rail eq "VDD" ? $volts : 0.0}]"
  }
  close $vsrc
  set count [expr {[llength $points] / 3}]
  analyze_power_grid -net $rail -vsrc $out/$rail.vsrc -voltage_file $out/$rail.voltage.csv \
    -error_file $out/$rail.errors.txt
  if {[file exists $out/$rail.errors.txt] && [file size $out/$rail.errors.txt] > 0} {
    give_up "$rail is not connected, see $out/$rail.errors.txt"
  }

  # the largest drop at any instance pin, in percent of the supply
  set csv [open $out/$rail.voltage.csv]
  set drop 0.0
  set where ""
  set pins 0
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 4 || ![string is double -strict [string trim [lindex $fields end]]]} {
      continue
    }
    set voltage [string trim [lindex $fields end]]
    set here [expr {$rail eq "VDD" ? $volts - $voltage : $voltage}]
    incr pins
    if {$here > $drop} {
      set drop $here
      set where [string trim [lindex $fields 0]]
    }
  }
  close $csv
  if {$pins == 0} {
    give_up "no voltages in $out/$rail.voltage.csv"
  }
  lappend worst [list $rail [expr {100.0 * $drop / $volts}] $where $count $pins]
}

set line ""
set verdict PASS
foreach entry $worst {
  lassign $entry rail percent where count pins
  if {$percent > $limit} {
    set verdict FAIL
  }
  append line [format "%s%s %.3f%% at %s (%d feed points, %d pins)" \
    [expr {$line eq "" ? "" : "; "}] $rail $percent $where $count $pins]
}
puts $result "$verdict lane-ir: $line; limit $limit%, banks at $bank_mw mW, activity $activity, TT"
close $result
