source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set ::clock_tree_built 1
open_stage 4_cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# The banks stand on row boundaries, 0.27 um above the die's edge, which leaves their M4 pins
# 0.03 um off the platform's M4 tracks and gives the router no way in. The M4 tracks are laid
# again through the pins, by odb so that no later step moves them back into step with the rows.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternY 0] origin count step
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FLOW_BANK_MASTER)} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        lappend pins [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      }
    }
  }
}
set origin [expr {[lindex $pins 0] % $step}]
foreach pin $pins {
  if {$pin % $step != $origin} {
    error "bank pins at y [microns $pin] and [microns [lindex $pins 0]] share no M4 track grid"
  }
}
set columns [$grid getGridPatternX 0]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
$grid addGridPatternX {*}$columns
$grid addGridPatternY $origin [expr {([[$block getDieArea] yMax] - $origin) / $step + 1}] $step
puts "M4 tracks from y [microns $origin] every [microns $step] um, through [llength $pins] bank pins"

# global route
set_global_routing_layer_adjustment $::env(FLOW_ROUTING_LAYERS) $::env(FLOW_ROUTING_ADJUSTMENT)
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on the global routes, rerouting what it changes
global_route -start_incremental
set before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN)
set after_setup [llength [$block getInsts]]
# with FLOW_HOLD_MISSED_ONLY, ends that already meet the margin get no padding in hand
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) \
  {*}[expr {[info exists ::env(FLOW_HOLD_MISSED_ONLY)] ? "-hold_missed_only" : ""}]
set after_hold [llength [$block getInsts]]
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
set report [open $reports/5_1_repair.rpt w]
puts $report [format "cells added by setup repair    %6d" [expr {$after_setup - $before}]]
puts $report [format "cells added by hold repair     %6d" [expr {$after_hold - $after_setup}]]
close $report
report_stage 5_1_global_route

# The kit's technology LEF has no antenna rules and no diode cell, so the check finds nothing
# to repair. It runs anyway, so that a kit with rules stops here.
set antennas [check_antennas -report_file $reports/5_antennas_global.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes"
}

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/5_antennas.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after detailed routing"
}
save_stage 5_route

# figures on extracted wires, after the database is saved
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_stage 5_route
