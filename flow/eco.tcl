source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] eco_cones.tcl]
source [file join [file dirname [info script]] eco_report.tcl]
set ::clock_tree_built 1
set start [file rootname $::env(FLOW_ECO_START)]

# the frozen lane and its timing on its own parasitics
read_libraries
read_db $start.odb
read_constraints
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_ROUTING_LAYERS)
set_propagated_clock [all_clocks]
read_spef $start.spef

set block [ord::get_db_block]
set physical [list $::env(FLOW_TAP_CELL) {*}$::env(FLOW_FILL_CELLS)]
set before_cells [cell_places $block]
set before_fill [filler_places $block]

# changed registers and their cones in the new netlist
set cells [read_netlist $::env(FLOW_ECO_NETLIST)]
lassign [index_netlist $cells] drivers loads
set endpoints [changed_endpoints $cells $drivers $loads $::env(FLOW_ECO_SOURCES)]
set endpoint_nets [lmap endpoint $endpoints {
  dict get [lindex [dict get $cells [lindex $endpoint 0]] 1] [lindex $endpoint 1]
}]
set cone [cone_cells $cells $drivers $endpoint_nets]
index_database $block
set endpoint_pins [lmap endpoint $endpoints {
  sta::db_to_sta_pin [[database_cell [lindex $endpoint 0]] findITerm [lindex $endpoint 1]]
}]
puts "[llength $endpoints] changed register inputs, [llength $cone] cells in their cones"
set timing_before [timing_figures $endpoint_pins]

remove_fillers
set_global_routing_layer_adjustment $::env(FLOW_ROUTING_LAYERS) $::env(FLOW_ROUTING_ADJUSTMENT)
global_route -start_incremental

# nets that the copy needs: every input of its cells and every changed register input
set needed {}
foreach net $endpoint_nets {
  dict set needed $net 1
}
foreach name $cone {
  lassign [dict get $cells $name] master pins
  dict for {pin net} $pins {
    if {[pin_direction $master $pin] ne "OUTPUT"} {
      dict set needed $net 1
    }
  }
}
set in_cone {}
foreach name $cone {
  dict set in_cone $name 1
}
set mapped {}
foreach net [dict keys $needed] {
  if {![dict exists $drivers $net] || ![dict exists $in_cone [lindex [dict get $drivers $net] 0]]} {
    dict set mapped $net [start_net $drivers $net]
  } else {
    dict set mapped $net [odb::dbNet_create $block [new_name net]]
  }
}

# places: each copied cell at the mean of the cells that it shares a net with, in rounds,
# starting from the registers that the cones read and feed
set fixed {}
set members {}
foreach net [dict keys $needed] {
  if {[dict exists $drivers $net]} {
    lassign [dict get $drivers $net] name pin
    if {[dict exists $in_cone $name]} {
      dict lappend members $net $name
    } else {
      dict lappend fixed $net [cell_center [database_cell $name]]
    }
  }
}
foreach name $cone {
  lassign [dict get $cells $name] master pins
  dict for {pin net} $pins {
    if {[pin_direction $master $pin] ne "OUTPUT" && [dict exists $needed $net]} {
      dict lappend members $net $name
    }
  }
}
foreach endpoint $endpoints net $endpoint_nets {
  dict lappend fixed $net [cell_center [database_cell [lindex $endpoint 0]]]
}
set places [estimate_places $cone $cells $needed $fixed $members]

# spare gates of the same function and at least the same drive serve the nearest copied cells
set spares {}
foreach inst [$block getInsts] {
  if {[string match $::env(FLOW_ECO_SPARES) [$inst getName]] && [$inst isDoNotTouch]
      && ![is_start_master [$inst getMaster]] && [llength [signal_pins [$inst getMaster] INPUT]]} {
    lappend spares $inst
  }
}
set reach [dbu $::env(FLOW_ECO_SPARE_REACH)]
set pairs {}
foreach name $cone {
  set master [lindex [dict get $cells $name] 0]
  lassign [dict get $places $name] x y
  foreach spare $spares {
    if {[cell_function [[$spare getMaster] getName]] ne [cell_function $master]
        || [cell_drive [[$spare getMaster] getName]] < [cell_drive $master]
        || [signal_pins [$spare getMaster]] ne [signal_pins [eco_master $master]]} {
      continue
    }
    lassign [cell_center $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $reach} {
      lappend pairs [list $distance $name $spare]
    }
  }
}
set serving {}
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance name spare
  if {![dict exists $serving $name] && ![dict exists $taken $spare]} {
    dict set serving $name $spare
    dict set taken $spare 1
  }
}

# the copy: spares rewired, new cells where the estimate puts them
set added {}
set spares_used {}
foreach name $cone {
  lassign [dict get $cells $name] master pins
  if {[dict exists $serving $name]} {
    set inst [dict get $serving $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
      }
    }
    lappend spares_used [list [$inst getName] [[$inst getMaster] getName] $master]
  } else {
    set inst [odb::dbInst_create $block [eco_master $master] [new_name cell]]
    lassign [dict get $places $name] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend added [list [$inst getName] $master]
  }
  dict for {pin net} $pins {
    if {[dict exists $mapped $net]} {
      [$inst findITerm $pin] connect [dict get $mapped $net]
      touch [dict get $mapped $net]
    }
  }
}

# changed register inputs onto the copy, and the logic that fed them before swept
set old_nets {}
foreach endpoint $endpoints net $endpoint_nets {
  set iterm [[database_cell [lindex $endpoint 0]] findITerm [lindex $endpoint 1]]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [dict get $mapped $net]
}
set removed [sweep_dead [lsort -unique $old_nets]]
global_connect
puts "copied [llength $cone] cells ([llength $spares_used] on spares), removed [llength $removed]"

# only the new cells move
set statuses [lock_frozen $block $before_cells]
detailed_placement
check_placement -verbose

# wires of every net whose pins changed are routed anew
foreach name [array names eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Repair of the changed paths on the global routes, where they miss the flow's margins. Every
# other cell and net is dont_touch meanwhile, so that only the copy and its own nets change.
estimate_parasitics -global_routing
set timing_routed [timing_figures $endpoint_pins]
set repaired 0
if {[dict get $timing_routed changed_setup_slow] < $::env(FLOW_SETUP_MARGIN)
    || [dict get $timing_routed changed_hold_fast] < $::env(FLOW_HOLD_MARGIN)} {
  set free_cells {}
  set free_nets {}
  foreach cell $added {
    set inst [$block findInst [lindex $cell 0]]
    dict set free_cells [lindex $cell 0] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        dict set free_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set held_cells [hold_objects [$block getInsts] $free_cells]
  set held_nets [hold_objects [$block getNets] $free_nets]
  set count [llength [$block getInsts]]

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  foreach name $held_cells {
    [$block findInst $name] setDoNotTouch 0
  }
  foreach name $held_nets {
    [$block findNet $name] setDoNotTouch 0
  }
  set repaired [expr {[llength [$block getInsts]] - $count}]
  estimate_parasitics -global_routing
  set timing_repaired [timing_figures $endpoint_pins]
  puts "repair added $repaired cells: changed inputs at [format %.1f [dict get $timing_repaired changed_setup_slow]] ps\
    setup, [format %.1f [dict get $timing_repaired changed_hold_fast]] ps hold"
}

unlock_frozen $block $statuses

detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after the ECO's routing"
}

# fill, the final database, and figures on extracted wires
filler_placement $::env(FLOW_FILL_CELLS)
global_connect
check_placement -verbose
save_stage 6_final
write_verilog -remove_cells $physical $build/6_final.v
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage 6_final

set endpoint_pins [lmap endpoint $endpoints {
  sta::db_to_sta_pin [[database_cell [lindex $endpoint 0]] findITerm [lindex $endpoint 1]]
}]
set timing_after [timing_figures $endpoint_pins]
write_eco_report $reports/eco.rpt

# the stage fails on a layout that misses timing, after its figures are written
if {[dict get $timing_after setup_slow] < 0 || [dict get $timing_after hold_fast] < 0} {
  error "the ECO lane misses timing: setup [dict get $timing_after setup_slow] ps at SS,\
    hold [dict get $timing_after hold_fast] ps at FF"
}
