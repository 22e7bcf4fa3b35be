source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] power_stubs.tcl]
open_stage $::env(FLOW_PLACED_STAGE)

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set results {}
set failed 0

proc result {name ok text} {
  global results failed
  lappend results [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr failed
  }
}

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($aspect - $::env(FLOW_ASPECT)) <= 0.05}] \
  [format "die %.3f x %.3f um, aspect %.3f (target %s)" [microns [$die dx]] [microns [$die dy]] $aspect $::env(FLOW_ASPECT)]

# lanes: lane k in column k % 4 from the west, 0 to 3 north in R0, 4 to 7 south mirrored, fixed,
# inside the core, origins on the sites and on the tracks of the lane's pin layer
set lane_master [$db findMaster $::env(FLOW_LANE_MASTER)]
set site [[$db findMaster $::env(FLOW_TAP_CELL)] getSite]
set pin_pitch [[$tech findLayer $::env(FLOW_LANE_PIN_LAYER)] getPitch]
set lanes {}
set wrong {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    regexp {^u_lane(\d+)$} [$inst getName] -> lane
    dict set lanes $lane $inst
  }
}
set columns [lsort -integer -unique [lmap inst [dict values $lanes] {[$inst getBBox] xMin}]]
dict for {lane inst} $lanes {
  set box [$inst getBBox]
  set north [expr {$lane < 4}]
  if {[$inst getOrient] ne [expr {$north ? "R0" : "MX"}]} {
    lappend wrong "u_lane$lane is [$inst getOrient]"
  }
  if {[lsearch $columns [$box xMin]] != $lane % 4} {
    lappend wrong "u_lane$lane is not in column [expr {$lane % 4}]"
  }
  if {$north ? [$box yMax] != [$core yMax] : [$box yMin] != [$core yMin]} {
    lappend wrong "u_lane$lane is not flush with the core's [expr {$north ? "north" : "south"}] edge"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "u_lane$lane is not fixed"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend wrong "u_lane$lane is off the sites"
  }
  if {[$box xMin] % $pin_pitch} {
    lappend wrong "u_lane$lane is off the $::env(FLOW_LANE_PIN_LAYER) tracks"
  }
  if {![$core contains [$box getBox]]} {
    lappend wrong "u_lane$lane leaves the core"
  }
}
result lanes [expr {[dict size $lanes] == 8 && ![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "[dict size $lanes] lanes, 0 to 3 north in R0, 4 to 7 south in MX"}]

# channels between lane columns, and the spine between the rows
set widest 0
foreach lane {0 1 2 4 5 6} {
  set channel [expr {[[[dict get $lanes [expr {$lane + 1}]] getBBox] xMin] - [[[dict get $lanes $lane] getBBox] xMax]}]
  set widest [expr {max($widest, $channel)}]
}
result channels [expr {[microns $widest] <= $::env(FLOW_CHANNEL_MAX)}] \
  [format "widest %.3f um (at most %s um)" [microns $widest] $::env(FLOW_CHANNEL_MAX)]
set spine_south [[[dict get $lanes 4] getBBox] yMax]
set spine_north [[[dict get $lanes 0] getBBox] yMin]
result spine [expr {$spine_north > $spine_south}] [format "%.3f um between the rows" [microns [expr {$spine_north - $spine_south}]]]

# keep-outs: no cell within the halo of a lane
set halo [dbu $::env(FLOW_MACRO_HALO)]
set intruders 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getMaster] ne [$db findMaster $::env(FLOW_TAP_CELL)]} {
    incr cells
  }
  set box [$inst getBBox]
  dict for {lane lane_inst} $lanes {
    set keep [[$lane_inst getBBox] getBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
      && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
result keep-outs [expr {!$intruders}] "$intruders cells within $::env(FLOW_MACRO_HALO) um of a lane"
result cells [expr {$cells <= $::env(FLOW_MAX_CELLS)}] "$cells cells besides taps (at most $::env(FLOW_MAX_CELLS))"

# ports: all on the west edge within the spine, on horizontal layers, buses in bit order from
# north to south
set misplaced {}
set layers {}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports $bterm
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] != [$die xMin] || [$box yMin] < $spine_south || [$box yMax] > $spine_north} {
      lappend misplaced [$bterm getName]
    }
    foreach shape [$bpin getBoxes] {
      dict set layers [[$shape getTechLayer] getName] 1
    }
    dict set pin_y [$bterm getName] [$box yMin]
  }
}
set disordered {}
foreach {bus width} {s_data 96 c_data 64 ring_i 32 ring_o 32 scan_in 72 scan_out 72} {
  for {set bit 1} {$bit < $width} {incr bit} {
    if {[dict get $pin_y "$bus\[$bit\]"] >= [dict get $pin_y "$bus\[[expr {$bit - 1}]\]"]} {
      lappend disordered $bus
      break
    }
  }
}
result "port side" [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "off the spine's west edge: [lrange $misplaced 0 9]" : "[llength $ports] ports on the west edge of the spine"}]
result "port order" [expr {![llength $disordered]}] \
  [expr {[llength $disordered] ? "out of bit order: $disordered" : "every bus from bit 0 in the north"}]
result "port layers" [expr {[lsort [dict keys $layers]] eq {M4 M6}}] "[lsort [dict keys $layers]]"

# scan: the spine's chains from scan_in to scan_out, and the lanes' chains wired straight through,
# both past the buffers that placement adds
proc source_net {net} {
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}
proc driver_inst {net} {
  set driver [driver_of [source_net $net]]
  expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}
}
set chain_text {}
set chains_ok 1
for {set chain 0} {$chain < $::env(FLOW_SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set clocks {}
  while {1} {
    set inst [driver_inst $net]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      break
    }
    lappend flops $inst
    dict set clocks [clock_port [$inst findITerm CLK]] 1
    set net [[$inst findITerm SI] getNet]
  }
  set net [source_net $net]
  set head [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"}]
  set clock [dict keys $clocks]
  set want [expr {$chain == $::env(FLOW_SCAN_RING_CHAIN) ? "ring_clk" : "clk"}]
  set last [expr {[llength $flops] ? [[lindex $flops 0] getName] : ""}]
  set ok [expr {$head && [llength $flops] && [llength $flops] <= $::env(FLOW_SCAN_MAX_LENGTH)
    && $clock eq $want && ![regexp {sync_q\\?\[0\\?\]} $last]}]
  if {!$ok} {
    set chains_ok 0
  }
  lappend chain_text "$chain:[llength $flops]/$clock"
}
set unwired {}
dict for {lane inst} $lanes {
  for {set bit 0} {$bit < 8} {incr bit} {
    set top [expr {8 * $lane + 8 + $bit}]
    set in [source_net [[$inst findITerm "scan_in\[$bit\]"] getNet]]
    set out [source_net [[$block findBTerm "scan_out\[$top\]"] getNet]]
    if {$in ne [[$block findBTerm "scan_in\[$top\]"] getNet] || $out ne [[$inst findITerm "scan_out\[$bit\]"] getNet]} {
      lappend unwired "u_lane$lane/$bit"
    }
  }
}
result chains $chains_ok "[join $chain_text {, }] (at most $::env(FLOW_SCAN_MAX_LENGTH), chain $::env(FLOW_SCAN_RING_CHAIN) on ring_clk)"
result "lane chains" [expr {![llength $unwired]}] \
  [expr {[llength $unwired] ? "not wired to scan_in/scan_out: $unwired" : "64 lane chains on scan_in and scan_out 71 to 8"}]

# layers: signals up to the flow's top layer, supplies on rails, M7 stubs, M8 and M9 only (the
# patches that pdngen adds in its via stacks aside), and over each lane no M7 but its stubs at
# the lane's feed positions
lassign [split $::env(FLOW_ROUTING_LAYERS) -] bottom_layer top_layer
set supply_layers {}
set stray 0
foreach mpin [[$lane_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend strap_west [$box xMin]
      lappend strap_east [$box xMax]
    }
  }
}
set lane_core_west [tcl::mathfunc::min {*}$strap_west]
set lane_core_width [microns [expr {[tcl::mathfunc::max {*}$strap_east] - $lane_core_west}]]
foreach net {VDD VSS} {
  set allowed [lmap offset [stub_offsets $lane_core_width $net] {dbu [expr {[microns $lane_core_west] + $offset}]}]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      dict set supply_layers $layer 1
      if {$layer ne $stub_layer} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      dict for {lane inst} $lanes {
        set lane_box [$inst getBBox]
        if {[$box yMax] > [$lane_box yMin] && [$box yMin] < [$lane_box yMax]
          && $x > [$lane_box xMin] && $x < [$lane_box xMax]
          && [lsearch -exact $allowed [expr {$x - [$lane_box xMin]}]] < 0} {
          incr stray
        }
      }
    }
  }
}
result "routing layers" [expr {$top_layer eq "M7"}] "signals $::env(FLOW_ROUTING_LAYERS)"
result "supply layers" [expr {[lsort [dict keys $supply_layers]] eq {M1 M2 M7 M8 M9}}] [lsort [dict keys $supply_layers]]
result "stubs" [expr {!$stray}] "$stray M7 supply wires over a lane away from its feed positions"

set report [open $reports/3_7_check_floorplan.rpt w]
puts $report [join $results \n]
close $report
if {$failed} {
  puts "$failed floorplan checks failed"
  exit 1
}
