source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
open_stage $::env(FLOW_PLACED_STAGE)

set db [ord::get_db]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# clock wires are estimated on M5, where the tree is routed, not at the platform's average layer
set_wire_rc -clock -layer M5

# The banks come off the clock net while the tree is built, so that the tree builder does not
# balance them against the registers. They are hung on an earlier point of the tree afterwards.
# Where a bank has its own clock gate, the gate comes off instead and is hung there beside it.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FLOW_BANK_MASTER)} {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq $clock_net} {
      $pin disconnect
      lappend banks [list $inst $pin]
      continue
    }
    set gate ""
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gate [$driver getInst]
        }
      }
    }
    if {$gate eq "" || [[$gate findITerm CLK] getNet] ne $clock_net} {
      error "[$inst getName] is not clocked by clk or by a clock gate on clk"
    }
    [$gate findITerm CLK] disconnect
    lappend banks [list $inst [$gate findITerm CLK] $gate]
  }
}

# register tree
set buffers [lmap size $::env(FLOW_CTS_BUFFERS) {format BUFx%s_ASAP7_75t_L $size}]
clock_tree_synthesis -root_buf [lindex $buffers end] -buf_list $buffers

# spare flops were left free for the tree builder, and from here on repair must leave them
if {[info exists ::env(FLOW_SPARE_PATTERN)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(FLOW_SPARE_PATTERN) [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean clock arrival of the clk registers at the slow corner
set registers {}
set total 0.0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [$pin instance] ref_name]]} {
    lappend registers $pin
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
}
set register_arrival [expr {$total / [llength $registers]}]

# Bank clocks: a buffer beside each bank's clock pin, fed from the nearest tree net whose arrival
# leaves the planned lead over the registers. The lead covers the banks' 50 ps hold, so the write
# data needs little padding, and it is taken from the write paths' setup slack.
set lead $::env(FLOW_BANK_CLOCK_LEAD)
set target [expr {$register_arrival - $lead - $::env(FLOW_BANK_CLOCK_DELAY)}]
set taps {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL" || ![sta::is_clock [sta::db_to_sta_pin $output]] || [clock_port $output] ne "clk"} {
    continue
  }
  lappend taps [list [get_property [sta::db_to_sta_pin $output] arrival_max_rise] $net $inst]
}
if {![llength $taps]} {
  error "no buffer of the clk tree found"
}

set report [open $reports/4_cts_banks.rpt w]
puts $report [format "register clock arrival at SS   %6.1f ps (mean of %d)" $register_arrival [llength $registers]]
puts $report [format "planned bank lead              %6.1f ps" $lead]
set row_height [[[$db findMaster $::env(FLOW_TAP_CELL)] getSite] getHeight]
set leaf [$db findMaster $::env(FLOW_BANK_CLOCK_BUFFER)]
foreach entry $banks {
  lassign $entry bank sink gate
  set pin [[$bank findITerm clk] getBBox]
  if {[[$bank getBBox] xMin] == [[$block getCoreArea] xMin]} {
    set x [expr {[$pin xMax] + [dbu $::env(FLOW_MACRO_HALO)]}]
  } else {
    set x [expr {[$pin xMin] - [dbu $::env(FLOW_MACRO_HALO)] - [$leaf getWidth]}]
  }
  set y [expr {[$pin yMin] - $row_height}]

  # nearest tap within 15 ps of the target, else the closest in time
  set best {}
  foreach tap $taps {
    lassign $tap time net inst
    if {abs($time - $target) > 15.0} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $time $net $inst]
    }
  }
  if {$best eq ""} {
    set best [lindex [lsort -real -index 0 [lmap tap $taps {
      list [expr {abs([lindex $tap 0] - $target)}] {*}$tap
    }]] 0]
  }
  lassign $best distance source_time source_net source_inst

  # A bank's own clock gate takes the buffer's place, sized to drive the macro's clock pin as
  # the buffer does.
  if {$gate ne ""} {
    $gate swapMaster [$db findMaster $::env(FLOW_BANK_CLOCK_GATE)]
    $sink connect $source_net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  } else {
    set name [lindex [split [$bank getName] .] 0]
    set buffer [odb::dbInst_create $block $leaf ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    $sink connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts $report [format "%-14s fed from %-24s (%.1f ps)" [$bank getName] [$source_inst getName] $source_time]
}
global_connect
detailed_placement
estimate_parasitics -placement

set bank_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(FLOW_BANK_MASTER)"] \
  -filter "direction == input && name != clk"]
report_checks -to $bank_inputs -path_delay min -scenes fast -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/4_cts_bank_hold.rpt
foreach entry $banks {
  set bank [lindex $entry 0]
  set time [get_property [sta::db_to_sta_pin [$bank findITerm clk]] arrival_max_rise]
  puts $report [format "%-12s clock at SS %6.1f ps, lead %6.1f ps" [$bank getName] $time [expr {$register_arrival - $time}]]
}

# Timing repair on the built tree. The constraints are read again, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN)
set after_setup [llength [$block getInsts]]
# with FLOW_HOLD_MISSED_ONLY, ends that already meet the margin get no padding in hand
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) \
  {*}[expr {[info exists ::env(FLOW_HOLD_MISSED_ONLY)] ? "-hold_missed_only" : ""}]
set after_hold [llength [$block getInsts]]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts $report [format "cells added by setup repair    %6d" [expr {$after_setup - $before}]]
puts $report [format "cells added by hold repair     %6d" [expr {$after_hold - $after_setup}]]
close $report

report_stage 4_cts
save_stage 4_cts
