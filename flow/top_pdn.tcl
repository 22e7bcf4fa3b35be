source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] power_stubs.tcl]
source [file join [file dirname [info script]] bumps.tcl]
open_stage 2_2_scan_replace

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the lane's core spans exactly its M6 supply straps
set lane_master [$db findMaster $::env(FLOW_LANE_MASTER)]
set strap_west {}
set strap_east {}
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

# rails in the spine and channels, M7 straps down to them, M8 across and M9 up to the bumps. The
# M7 pairs stand 4.8 um apart because the rails are thin: at the lanes' 20 um spacing the spine's
# own current dropped 10 mV on them, at 4.8 um about 2.5 mV. That leaves three quarters of M7's
# tracks in the spine to signals.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
set stub_spacing [expr {[dict get $stub_shift VSS] - [dict get $stub_shift VDD] - $stub_width}]
add_pdn_stripe -grid top -layer $stub_layer -width $stub_width -spacing $stub_spacing -pitch 4.8 -offset 2.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -starts_with GROUND \
  -offset [expr {[m9_first_strap [microns [$die dx]] [microns [$core xMin]]] - [microns [$core xMin]]}]

# pdngen's default cuts on V6 and V8 stand closer than the rules allow
add_pdn_connect -grid top -layers {M1 M2}
# six cuts at most across each stack, so that the M5 pad stays under the 480 nm width limit
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 6
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# over each lane the M7 stubs stand only at the lane's feed positions, which its own IR-drop run
# takes as its sources; the lane's grid keeps the core grid's straps off the lanes
define_pdn_grid -macro -name lanes -cells $::env(FLOW_LANE_MASTER) -halo 0 -voltage_domains CORE \
  -starts_with POWER
foreach position [stub_positions $lane_core_width] {
  add_pdn_stripe -grid lanes -layer $stub_layer -width $stub_width -spacing $stub_spacing \
    -pitch [microns [$lane_master getWidth]] -number_of_straps 2 \
    -offset [expr {[microns $lane_core_west] + $position + [dict get $stub_shift VDD]}]
}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# the bumps as signoff's sources, points along the M9 straps under each pad
set bumps [bump_sites [microns [$die dx]] [microns [$die dy]]]
set sources [bump_sources $block $bumps]
write_bump_sources $sources $build/bumps.toml

# stub vias on each lane: every stub of a net must land on every M6 strap of that net
set report [open $reports/2_3_pdn.rpt w]
puts $report [format "lane core width     %10.3f um, %d stub positions" $lane_core_width \
  [llength [stub_positions $lane_core_width]]]
foreach net {VDD VSS} {
  set count [llength [dict get $sources $net]]
  set points [llength [concat {*}[lmap entry [dict get $sources $net] {lindex $entry 1}]]]
  puts $report [format "%-3s bumps           %10d, %d feed points" $net $count $points]
}
set expected {}
foreach mpin [concat [[$lane_master findMTerm VDD] getMPins] [[$lane_master findMTerm VSS] getMPins]] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      dict incr expected [[$mpin getMTerm] getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} {
    continue
  }
  set box [$inst getBBox]
  set landed {}
  foreach net {VDD VSS} {
    set crossings {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach via [$swire getWires] {
        if {![$via isVia]} {
          continue
        }
        set definition [$via getTechVia]
        if {$definition eq "NULL"} {
          set definition [$via getBlockVia]
        }
        lassign [$via getViaXY] x y
        if {[[$definition getBottomLayer] getName] ne "M6" || $x < [$box xMin] || $x > [$box xMax] \
          || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        dict set crossings [list [expr {round([microns $x])}] [expr {round([microns $y])}]] 1
      }
    }
    set want [expr {[dict get $expected $net] * [llength [stub_positions $lane_core_width]]}]
    lappend landed "$net [dict size $crossings] of $want"
    if {[dict size $crossings] != $want} {
      error "[$inst getName]: $net stubs land on [dict size $crossings] strap crossings, expected $want"
    }
  }
  puts $report [format "%-19s %s" [$inst getName] [join $landed ", "]]
}
close $report

save_stage 2_3_pdn
