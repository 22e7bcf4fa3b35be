source [file join [file dirname [info script]] common.tcl]

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $level
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# netlist area and banks
set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(FLOW_BANK_MASTER)} {
    if {![regexp {bank(\d+)} [$inst getName] -> segment]} {
      error "bank [$inst getName] has no segment number in its name"
    }
    dict set banks $segment $inst
  } elseif {[$master isBlock]} {
    error "[$inst getName] is a macro of an unknown kind ([$master getName])"
  } else {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
set bank_master [$db findMaster $::env(FLOW_BANK_MASTER)]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set macro_area [expr {8 * $bank_width * $bank_height}]

# core: the bank columns set the height, the netlist area the width
set site [[[$db findMaster $::env(FLOW_TAP_CELL)] getSite] getName]
set row_height [microns [[[$db findMaster $::env(FLOW_TAP_CELL)] getSite] getHeight]]
set core_height [expr {$::env(FLOW_CORE_ROWS) * $row_height}]
if {abs($core_height - 4 * $bank_height) > 1e-6} {
  error "four banks ([expr {4 * $bank_height}] um) do not fill $::env(FLOW_CORE_ROWS) rows ($core_height um)"
}
set utilization [expr {$::env(FLOW_UTILIZATION) / 100.0}]
set halo $::env(FLOW_MACRO_HALO)
set tap_master [$db findMaster $::env(FLOW_TAP_CELL)]
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]
set step $::env(FLOW_WIDTH_STEP)

# taps: two end caps in every row, and a tap each twice the distance, rows staggered
set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
for {set pass 0} {$pass < 4} {incr pass} {
  set row_length [expr {$core_width - 2 * ($bank_width + $halo)}]
  set taps_per_row [expr {2 + $row_length / (2.0 * $::env(FLOW_TAP_DISTANCE))}]
  set tap_estimate [expr {$::env(FLOW_CORE_ROWS) * $taps_per_row * $tap_area}]
  set core_width [expr {($cell_area + $macro_area + $tap_estimate) / $utilization / $core_height}]
}
set core_width [expr {round($core_width / $step) * $step}]
# a pinned width (FLOW_CORE_WIDTH) keeps an earlier outline whatever the netlist's area; the
# utilization that it starts at is then reported, not aimed at
if {[info exists ::env(FLOW_CORE_WIDTH)] && $::env(FLOW_CORE_WIDTH) ne ""} {
  puts [format "core width pinned at %s um (%.3f um for %s %%)" $::env(FLOW_CORE_WIDTH) $core_width \
    $::env(FLOW_UTILIZATION)]
  set core_width $::env(FLOW_CORE_WIDTH)
}
puts [format "core %.3f x %.3f um, aspect %.2f" $core_width $core_height [expr {$core_width / $core_height}]]

# a margin of one row and two sites keeps the edge rails of the core inside the die
lassign $::env(FLOW_CORE_MARGIN) margin_x margin_y
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $::env(FLOW_PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_ROUTING_LAYERS)

# banks: segments 0 to 3 west and 4 to 7 east, segment s and s + 4 side by side because the
# first butterfly of the combine adds them; pins face the middle, where the read buses meet
set core [$block getCoreArea]
dict for {segment inst} $banks {
  set row [expr {$segment % 4}]
  set y [expr {[$core yMin] + $row * [$bank_master getHeight]}]
  if {$segment < 4} {
    $inst setOrient MY
    $inst setLocation [$core xMin] $y
  } else {
    $inst setOrient R0
    $inst setLocation [expr {[$core xMax] - [$bank_master getWidth]}] $y
  }
  $inst setPlacementStatus FIRM
}

# keep-out along the pin edges of the bank columns, taps and end caps
tapcell -tapcell_master $::env(FLOW_TAP_CELL) -endcap_master $::env(FLOW_TAP_CELL) \
  -distance $::env(FLOW_TAP_DISTANCE) -halo_width_x $halo -halo_width_y 0

# ports on the south edge in the order of the pin file, groups apart, centred between the
# bank columns
set groups [read_pin_order $::env(FLOW_PIN_ORDER)]
set ordered [concat {*}$groups]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set unlisted [lmap port $ports {expr {$port in $ordered ? [continue] : $port}}]
set unknown [lmap port $ordered {expr {$port in $ports ? [continue] : $port}}]
if {[llength $unlisted] || [llength $unknown] || [llength $ordered] != [llength $ports]} {
  error "pin file: ports not listed {$unlisted}, names that are no port {$unknown}"
}

set pin_layer [[ord::get_db_tech] findLayer $::env(FLOW_PIN_LAYER)]
set west [expr {[$core xMin] + [$bank_master getWidth] + [dbu $halo]}]
set east [expr {[$core xMax] - [$bank_master getWidth] - [dbu $halo]}]
set tracks [lmap x [[$block findTrackGrid $pin_layer] getGridX] {
  expr {$x > $west && $x < $east ? $x : [continue]}
}]
set gap_slots 4
set slots [expr {[llength $ordered] + $gap_slots * ([llength $groups] - 1)}]
set pitch [expr {[llength $tracks] / $slots}]
if {$pitch < 2} {
  error "[llength $ordered] ports do not fit [llength $tracks] tracks of $::env(FLOW_PIN_LAYER)"
}
set track [expr {([llength $tracks] - (($slots - 1) * $pitch + 1)) / 2}]
foreach group $groups {
  foreach port $group {
    place_pin -pin_name $port -layer $::env(FLOW_PIN_LAYER) \
      -location [list [microns [lindex $tracks $track]] 0] -force_to_die_boundary
    incr track $pitch
  }
  incr track [expr {$gap_slots * $pitch}]
}

# record the sizing for the floorplan check
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FLOW_TAP_CELL)} {
    incr taps
  }
}
set core_area [expr {$core_width * $core_height}]
set used [expr {$cell_area + $macro_area + $taps * $tap_area}]
odb::dbDoubleProperty_create $block flow_netlist_cell_area $cell_area
set report [open $reports/2_1_floorplan.rpt w]
puts $report [format "netlist cell area   %10.1f um2" $cell_area]
puts $report [format "bank area           %10.1f um2" $macro_area]
puts $report [format "taps                %10d (%.1f um2)" $taps [expr {$taps * $tap_area}]]
puts $report [format "core                %10.3f x %.3f um" $core_width $core_height]
puts $report [format "aspect              %10.3f" [expr {$core_width / $core_height}]]
puts $report [format "utilization         %10.2f %%" [expr {100 * $used / $core_area}]]
puts $report [format "port pitch          %10d tracks of %s" $pitch $::env(FLOW_PIN_LAYER)]
close $report

save_stage 2_1_floorplan
