source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] bumps.tcl]
open_stage 3_3_place
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_ROUTING_LAYERS)
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set lane_master [$db findMaster $::env(FLOW_LANE_MASTER)]
set failures {}

proc fail {text} {
  lappend ::failures $text
}

# cell count by kind, the lanes apart
set kinds {}
set threshold {}
set cell_area 0.0
set tap_area 0.0
set lane_area 0.0
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {$master eq $lane_master} {
    dict set lanes [$inst getName] $inst
    set lane_area [expr {$lane_area + $area}]
    continue
  }
  if {$name eq $::env(FLOW_TAP_CELL)} {
    set kind tap
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDF* $name]} {
      set kind "scan flop"
    } elseif {[string match DFF* $name]} {
      set kind "other flop"
    } elseif {[string match ICG* $name]} {
      set kind "clock gate"
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      set kind "buffer, inverter"
    } elseif {[string match TIE* $name]} {
      set kind tie
    } else {
      set kind logic
    }
  }
  if {$kind ne "tap" && [regexp {_ASAP7_75t_(\w+)$} $name -> vt]} {
    dict incr threshold $vt
  }
  dict incr kinds $kind
}
set cells [tcl::mathop::+ {*}[dict values $threshold]]
set report [open $reports/3_5_cells.rpt w]
foreach kind {logic "scan flop" "other flop" "clock gate" "buffer, inverter" tie tap} {
  puts $report [format "%-20s %7d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}
puts $report [format "%-20s %7d" "spine cells" $cells]
puts $report [format "%-20s %7d" "lanes" [dict size $lanes]]
dict for {vt count} $threshold {
  puts $report [format "threshold %-10s %7d  %5.1f %%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $report
if {$cells > $::env(FLOW_MAX_CELLS)} {
  fail "$cells spine cells, more than $::env(FLOW_MAX_CELLS)"
}
if {[dict exists $threshold SL] && [dict get $threshold SL] > 0.35 * $cells} {
  fail "SLVT share above 35 %"
}

# outline: channels between the lane columns, spine between the rows
set rows {}
dict for {name inst} $lanes {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name [$inst getOrient]]
}
set report [open $reports/3_5_outline.rpt w]
set widest 0
dict for {y row} $rows {
  set row [lsort -integer -index 0 $row]
  for {set index 1} {$index < [llength $row]} {incr index} {
    lassign [lindex $row [expr {$index - 1}]] west_min west_max west_name
    lassign [lindex $row $index] east_min east_max east_name
    set channel [microns [expr {$east_min - $west_max}]]
    set widest [expr {max($widest, $channel)}]
    puts $report [format "channel %-8s %-8s %8.3f um" $west_name $east_name $channel]
  }
}
set spine [microns [expr {[[[dict get $lanes u_lane0] getBBox] yMin] - [[[dict get $lanes u_lane4] getBBox] yMax]}]]
set die [$block getDieArea]
puts $report [format "spine                     %8.3f um" $spine]
puts $report [format "die                       %8.3f x %.3f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] \
  [expr {double([$die dx]) / [$die dy]}]]
dict for {name inst} [lsort -stride 2 $lanes] {
  set box [$inst getBBox]
  puts $report [format "%-25s %8.3f %.3f %s" $name [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
close $report
if {$widest > $::env(FLOW_CHANNEL_MAX)} {
  fail "a channel is $widest um wide, more than $::env(FLOW_CHANNEL_MAX) um"
}

# utilization of the core and of the rows that the spine's logic may use
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set report [open $reports/3_5_utilization.rpt w]
puts $report [format "spine cells         %10.1f um2" $cell_area]
puts $report [format "taps                %10.1f um2" $tap_area]
puts $report [format "lanes               %10.1f um2" $lane_area]
puts $report [format "rows                %10.1f um2" $row_area]
puts $report [format "rows used           %10.2f %%" [expr {100 * ($cell_area + $tap_area) / $row_area}]]
puts $report [format "core used           %10.2f %% (cells, taps and lanes)" \
  [expr {100 * ($cell_area + $tap_area + $lane_area) / $core_area}]]
close $report

# timing: setup at the slow corner, hold at the fast one
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/3_5_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/3_5_hold.rpt

# paths to and from the lane pins: the worst path of all, and the worst slack at each lane
set lane_cells [get_cells [dict keys $lanes]]
set lane_inputs [get_pins -of_objects $lane_cells -filter "direction == input && name != clk && name != ring_clk"]
set lane_outputs [get_pins -of_objects $lane_cells -filter "direction == output"]
report_checks -to $lane_inputs -path_delay max -scenes slow -digits 1 > $reports/3_5_lane_inputs_setup.rpt
report_checks -to $lane_inputs -path_delay min -scenes fast -digits 1 > $reports/3_5_lane_inputs_hold.rpt
report_checks -from $lane_outputs -path_delay max -scenes slow -digits 1 > $reports/3_5_lane_outputs_setup.rpt
report_checks -from $lane_outputs -path_delay min -scenes fast -digits 1 > $reports/3_5_lane_outputs_hold.rpt

proc worst {pins side} {
  set slack 1e30
  foreach pin $pins {
    set slack [expr {min($slack, [get_property $pin slack_$side])}]
  }
  return $slack
}
proc lane_output_slack {lane side corner} {
  with_output_to_variable text {
    report_checks -from [get_pins -of_objects [get_cells $lane] -filter "direction == output"] \
      -path_delay $side -scenes $corner -format slack_only -digits 1
  }
  set slacks [lmap line [split $text \n] {
    expr {[regexp {^\S+\s+(-?[\d.]+)$} [string trim $line] -> slack] ? $slack : [continue]}
  }]
  return [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
}
set summary [open $reports/3_5_timing.rpt w]
foreach {side corner} {max slow min fast} {
  puts $summary [format "%s at %s: worst %.1f ps, total negative %.1f ps" \
    [expr {$side eq "max" ? "setup" : "hold"}] $corner [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
}
puts $summary [format "%-10s %12s %12s %12s %12s" lane "in setup" "in hold" "out setup" "out hold"]
dict for {name inst} [lsort -stride 2 $lanes] {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk && name != ring_clk"]
  puts $summary [format "%-10s %12.1f %12.1f %12s %12s" $name [worst $inputs max] [worst $inputs min] \
    [lane_output_slack $name max slow] [lane_output_slack $name min fast]]
}
close $summary

# constraints, supplies, placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $reports/3_5_check_setup.rpt
if {[file size $reports/3_5_check_setup.rpt] > 0} {
  fail "check_setup reports gaps in the constraints"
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
  fail "$open_supplies supply pins without a net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net: $message"
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# static drop from the bumps with each lane at its planned power, since the lane views carry
# none; the platform gives M8 and M9 no resistance, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
dict for {name inst} $lanes {
  set_pdnsim_inst_power -inst $name -power [expr {$::env(FLOW_LANE_POWER_MW) / 1000.0}] -corner slow
}
set bumps [bump_sites [microns [$die dx]] [microns [$die dy]]]
set sources [bump_sources $block $bumps]
foreach net {VDD VSS} {
  set file $build/$net.vsrc
  set vsrc [open $file w]
  foreach entry [dict get $sources $net] {
    foreach point [lindex $entry 1] {
      lassign $point layer x y
      puts $vsrc "$x, $y, 0.5, [expr {$net eq "VDD" ? $::env(FLOW_SLOW_SUPPLY) : 0}]"
    }
  }
  close $vsrc
  analyze_power_grid -net $net -corner slow -vsrc $file > $reports/3_5_ir_$net.rpt
}

# congestion from a trial global route, which writes its report only where it finds some
file delete $reports/3_5_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/3_5_congestion.rpt

if {[llength $failures]} {
  puts "failed: [join $failures {; }]"
  exit 1
}
