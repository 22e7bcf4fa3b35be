source [file join [file dirname [info script]] common.tcl]

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $level
read_constraints

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# lanes by instance name: lane k is in column k % 4, lanes 0 to 3 north of the spine
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] ne $::env(FLOW_LANE_MASTER) || ![regexp {^u_lane(\d+)$} [$inst getName] -> lane]} {
    error "[$inst getName] is a macro of an unknown kind ([$master getName])"
  }
  dict set lanes $lane $inst
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  error "expected lanes 0 to 7, found [lsort -integer [dict keys $lanes]]"
}
set lane_master [$db findMaster $::env(FLOW_LANE_MASTER)]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]

# lane origins on the sites and on the M5 tracks of the lane's pins
set site [[$db findMaster $::env(FLOW_TAP_CELL)] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set pin_pitch [[$tech findLayer $::env(FLOW_LANE_PIN_LAYER)] getPitch]
proc ::tcl::mathfunc::gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set grid [expr {$site_width * $pin_pitch / gcd($site_width, $pin_pitch)}]

# outline: four lane columns with channels of at most the given width, and a spine between the
# rows as tall as the aspect ratio leaves
set lane_pitch [expr {($lane_width + [dbu $::env(FLOW_CHANNEL_MAX)]) / $grid * $grid}]
set channel [expr {$lane_pitch - $lane_width}]
set margin_x $grid
set margin_y $row_height
set die_width [expr {2 * $margin_x + 3 * $lane_pitch + $lane_width}]
set target_height [expr {$die_width / $::env(FLOW_ASPECT)}]
set spine_rows [expr {round(($target_height - 2 * $margin_y - 2 * $lane_height) / double($row_height))}]
set spine_height [expr {$spine_rows * $row_height}]
set die_height [expr {2 * $margin_y + 2 * $lane_height + $spine_height}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin_x] [microns $margin_y] \
    [microns [expr {$die_width - $margin_x}]] [microns [expr {$die_height - $margin_y}]]]
source $::env(FLOW_PLATFORM_DIR)/openRoad/make_tracks.tcl
set core [$block getCoreArea]

# lanes 0 to 3 west to east above the spine, lanes 4 to 7 below it mirrored, every pin edge
# facing the spine
dict for {lane inst} $lanes {
  set x [expr {[$core xMin] + ($lane % 4) * $lane_pitch}]
  if {$lane < 4} {
    $inst setOrient R0
    $inst setLocation $x [expr {[$core yMax] - $lane_height}]
  } else {
    $inst setOrient MX
    $inst setLocation $x [$core yMin]
  }
  $inst setPlacementStatus FIRM
}

# rows kept clear of the lane edges, taps and end caps
set halo $::env(FLOW_MACRO_HALO)
tapcell -tapcell_master $::env(FLOW_TAP_CELL) -endcap_master $::env(FLOW_TAP_CELL) \
  -distance $::env(FLOW_TAP_DISTANCE) -halo_width_x $halo -halo_width_y $halo

# ports on the west edge within the spine, north to south in the order of the data flow: the
# sample port in the sample memory's bit order (lane k's sample in s_data[12k+11:12k]), the
# candidate port, clocks and resets in the middle, the ring, then scan
proc bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}
set groups [list \
  [concat s_valid s_ready [bits s_data 0 95]] \
  [concat c_valid c_ready [bits c_data 0 63]] \
  {clk rst_n ring_clk ring_rst_n scan_en} \
  [concat [bits ring_i 0 31] [bits ring_o 0 31]] \
  [concat [bits scan_in 0 71] [bits scan_out 0 71]]]

set ordered [concat {*}$groups]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set unlisted [lmap port $ports {expr {$port in $ordered ? [continue] : $port}}]
set unknown [lmap port $ordered {expr {$port in $ports ? [continue] : $port}}]
if {[llength $unlisted] || [llength $unknown] || [llength $ordered] != [llength $ports]} {
  error "west edge: ports not placed {$unlisted}, names that are no port {$unknown}"
}

# pins on every second track of M4 and of M6, taken in turn from north to south, 0.5 um between
# groups, centred on the spine's west edge
set spine_south [expr {[$core yMin] + $lane_height}]
set spine_north [expr {[$core yMax] - $lane_height}]
set edge [dbu 0.2]
set slots {}
foreach layer {M4 M6} {
  set tracks [lsort -integer [[$block findTrackGrid [$tech findLayer $layer]] getGridY]]
  set tracks [lmap y $tracks {expr {$y > $spine_south + $edge && $y < $spine_north - $edge ? $y : [continue]}}]
  foreach {y skipped} $tracks {
    lappend slots [list $y $layer]
  }
}
set slots [lsort -integer -decreasing -index 0 $slots]
proc assign {slots groups gap} {
  set placed {}
  set index 0
  foreach group $groups {
    if {[llength $placed]} {
      set limit [expr {[lindex $placed end 1] - $gap}]
      while {$index < [llength $slots] && [lindex $slots $index 0] > $limit} {
        incr index
      }
    }
    foreach port $group {
      if {$index >= [llength $slots]} {
        return {}
      }
      lappend placed [list $port {*}[lindex $slots $index]]
      incr index
    }
  }
  return $placed
}
set gap [dbu 0.5]
set placed [assign $slots $groups $gap]
if {![llength $placed]} {
  error "[llength $ordered] ports do not fit the [llength $slots] pin slots of the spine's west edge"
}
set shift [expr {(([lindex $placed end 1] - $spine_south) - ($spine_north - [lindex $placed 0 1])) / 2}]
set first [lsearch -integer -sorted -decreasing -bisect -index 0 $slots [expr {[lindex $placed 0 1] - $shift}]]
set centred [assign [lrange $slots [expr {max(0, $first)}] end] $groups $gap]
if {[llength $centred]} {
  set placed $centred
}
foreach pin $placed {
  lassign $pin port y layer
  place_pin -pin_name $port -layer $layer -location [list 0 [microns $y]] -force_to_die_boundary
}
set span [expr {[lindex $placed 0 1] - [lindex $placed end 1]}]

# the floorplan in figures
set taps 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getName] eq $::env(FLOW_TAP_CELL)} {
    incr taps
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set lane_area [expr {8 * [microns $lane_width] * [microns $lane_height]}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set tracks_across 0
foreach layer {M4 M6} {
  incr tracks_across [expr {$spine_height / [[$tech findLayer $layer] getPitch]}]
}
odb::dbDoubleProperty_create $block flow_netlist_cell_area $cell_area

set report [open $reports/2_1_floorplan.rpt w]
puts $report [format "die                 %10.3f x %.3f um, aspect %.3f" [microns $die_width] [microns $die_height] \
  [expr {double($die_width) / $die_height}]]
puts $report [format "lane                %10.3f x %.3f um" [microns $lane_width] [microns $lane_height]]
puts $report [format "channel             %10.3f um" [microns $channel]]
puts $report [format "spine               %10.3f um (%d rows), %d tracks across on M4 and M6" \
  [microns $spine_height] $spine_rows $tracks_across]
dict for {lane inst} [lsort -stride 2 -integer $lanes] {
  set box [$inst getBBox]
  puts $report [format "u_lane%d             %10.3f %.3f %s" $lane [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
puts $report [format "west edge           %10d ports over %.3f um" [llength $ordered] [microns $span]]
puts $report [format "taps                %10d" $taps]
puts $report [format "rows                %10.1f um2" $row_area]
puts $report [format "cells and taps      %10.1f um2, %.2f %% of the rows" $cell_area [expr {100 * $cell_area / $row_area}]]
puts $report [format "utilization         %10.2f %% (cells, taps and lanes over the core)" \
  [expr {100 * ($cell_area + $lane_area) / $core_area}]]
close $report

save_stage 2_1_floorplan
