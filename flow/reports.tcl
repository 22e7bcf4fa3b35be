source [file join [file dirname [info script]] common.tcl]
open_stage $::env(FLOW_PLACED_STAGE)
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# bank inputs and the buffers that lead to them
set banks [get_cells -hierarchical -filter "ref_name == $::env(FLOW_BANK_MASTER)"]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input && name != clk"]
set bank_buffers {}
foreach pin $bank_inputs {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    dict set bank_buffers [[$driver getInst] getName] 1
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# cell count by kind
proc on_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}
set kinds {}
set threshold {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    set kind spare
  } elseif {$master eq $::env(FLOW_BANK_MASTER)} {
    set kind bank
  } elseif {$master eq $::env(FLOW_TAP_CELL)} {
    set kind tap
  } elseif {[string match SDF* $master]} {
    set kind "scan flop"
  } elseif {[string match DFF* $master]} {
    set kind "other flop"
  } elseif {[string match ICG* $master]} {
    set kind "clock gate"
  } elseif {[dict exists $bank_buffers $name]} {
    set kind "bank input padding"
  } elseif {[regexp {^(BUF|HB)} $master] && [on_port $inst]} {
    set kind "port buffer"
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set kind buffer
  } elseif {[regexp {^(INV|CKINV)} $master]} {
    set kind inverter
  } elseif {[string match TIE* $master]} {
    set kind tie
  } else {
    set kind logic
  }
  dict incr kinds $kind
  if {$kind ni {bank tap} && [regexp {_ASAP7_75t_(\w+)$} $master -> vt]} {
    dict incr threshold $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $threshold]]
set report [open $reports/3_5_cells.rpt w]
foreach kind {logic "scan flop" "other flop" "clock gate" buffer inverter "port buffer" "bank input padding" tie spare tap bank} {
  puts $report [format "%-20s %7d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}
puts $report [format "%-20s %7d" "cells without taps" [expr {$cells + [dict get $kinds bank]}]]
dict for {vt count} $threshold {
  puts $report [format "threshold %-10s %7d  %5.1f %%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $report
if {[dict exists $threshold SL] && [dict get $threshold SL] > 0.35 * $cells} {
  lappend failures "SLVT share above 35 %"
}

# timing: setup at the slow corner, hold at the fast one
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/3_5_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/3_5_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 1 \
  > $reports/3_5_setup_ends.rpt
report_checks -to $bank_inputs -path_delay max -scenes slow -group_path_count 5 -digits 1 \
  > $reports/3_5_bank_setup.rpt
report_checks -to $bank_inputs -path_delay min -scenes fast -group_path_count 5 -digits 1 \
  > $reports/3_5_bank_hold.rpt

set summary $reports/3_5_timing.rpt
file delete $summary
foreach {side corner check} {max slow setup min slow hold min fast hold} {
  set file [open $summary a]
  puts $file "$check at $corner"
  close $file
  report_checks -path_delay $side -scenes $corner -format slack_only -digits 1 >> $summary
  report_checks -to $bank_inputs -path_delay $side -scenes $corner -format end -digits 1 \
    -group_path_count [llength $bank_inputs] -endpoint_path_count 1 > $reports/3_5_bank_ends.rpt
  set missed 0
  set total 0.0
  set ends [open $reports/3_5_bank_ends.rpt]
  foreach line [split [read $ends] \n] {
    if {[regexp {(-?[0-9.]+) \(VIOLATED\)} $line -> slack]} {
      incr missed
      set total [expr {$total + $slack}]
    }
  }
  close $ends
  set file [open $summary a]
  puts $file [format "bank inputs: %d of %d miss %s, by %.1f ps in all\n" $missed [llength $bank_inputs] $check $total]
  close $file
}
file delete $reports/3_5_bank_ends.rpt

# constraints, supplies, placement
check_setup -verbose > $reports/3_5_check_setup.rpt
if {[file size $reports/3_5_check_setup.rpt] > 0} {
  lappend failures "check_setup reports gaps in the constraints"
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins without a net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net: $message"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}
report_design_area

# congestion from a trial global route
global_route -allow_congestion -verbose -congestion_report_file $reports/3_5_congestion.rpt

if {[llength $failures]} {
  puts "failed: [join $failures {; }]"
  exit 1
}
