source [file join [file dirname [info script]] common.tcl]
open_stage 3_3_place

set db [ord::get_db]
set block [ord::get_db_block]
set tie [$db findMaster $::env(FLOW_SPARE_TIE)]
set flop [$db findMaster $::env(FLOW_SPARE_FLOP)]
set kinds {}
foreach entry $::env(FLOW_SPARE_KINDS) {
  lassign [split $entry :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no library cell $name"
  }
  lappend kinds $master $count
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# cluster sites: each grid is x0 y0 pitch_x pitch_y columns rows stagger, in microns; with
# stagger 1 a row takes every other column, alternating, so rows of clusters interleave
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [$inst getBBox]
  }
}
set sites {}
foreach grid $::env(FLOW_SPARE_GRID) {
  lassign $grid x0 y0 pitch_x pitch_y columns rows stagger
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {$stagger && ($column + $row) % 2} {
        continue
      }
      set x [dbu [expr {$x0 + $column * $pitch_x}]]
      set y [dbu [expr {$y0 + $row * $pitch_y}]]
      foreach box $blocked {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          error "spare site ([microns $x], [microns $y]) lies on a block"
        }
      }
      lappend sites [list $x $y]
    }
  }
}

# ring_clk spare flops go in pairs: as many pairs as the ring_clk registers' share of the flops
# asks, to the sites whose catchment holds the most of them, and then one more pair for the ring_clk
# register farthest from any, at its nearest site, until every one lies within FLOW_SPARE_RING_REACH
proc nearest_site {sites x y} {
  set best 0
  set least Inf
  set index 0
  foreach site $sites {
    set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
    if {$distance < $least} {
      set least $distance
      set best $index
    }
    incr index
  }
  list $best $least
}

set catchment [lrepeat [llength $sites] 0]
set registers(clk) 0
set registers(ring_clk) 0
set ring_registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port $clock_pin]
  incr registers($clock)
  if {$clock eq "ring_clk"} {
    lassign [centre $inst] x y
    lappend ring_registers [list $x $y]
    set best [lindex [nearest_site $sites $x $y] 0]
    lset catchment $best [expr {[lindex $catchment $best] + 1}]
  }
}
set clk_flops [expr {[llength $sites] * $::env(FLOW_SPARE_FLOPS)}]
set share [expr {double($clk_flops) * $registers(ring_clk) / $registers(clk)}]
set ring_pairs [expr {max(1, int(ceil($share / 2)))}]
set ring_sites [lrange [lsort -integer -decreasing -indices $catchment] 0 [expr {$ring_pairs - 1}]]

# FLOW_SPARE_RING_PAIRS sets a least number of pairs. A pair beyond the share goes to the free site
# with the least summed distance to the ring_clk registers, because most catchments hold none
if {[info exists ::env(FLOW_SPARE_RING_PAIRS)]} {
  while {[llength $ring_sites] < $::env(FLOW_SPARE_RING_PAIRS)} {
    set best ""
    set least Inf
    set index 0
    foreach site $sites {
      if {$index ni $ring_sites} {
        set total 0
        foreach register $ring_registers {
          incr total [expr {abs([lindex $site 0] - [lindex $register 0]) + abs([lindex $site 1] - [lindex $register 1])}]
        }
        if {$total < $least} {
          set least $total
          set best $index
        }
      }
      incr index
    }
    if {$best eq ""} {
      error "FLOW_SPARE_RING_PAIRS asks for $::env(FLOW_SPARE_RING_PAIRS) pairs of ring_clk spare flops,\
        more than the [llength $sites] sites"
    }
    lappend ring_sites $best
  }
}
set reach [dbu $::env(FLOW_SPARE_RING_REACH)]
while 1 {
  set farthest {}
  set worst 0
  foreach register $ring_registers {
    set chosen [lmap index $ring_sites {lindex $sites $index}]
    set distance [lindex [nearest_site $chosen {*}$register] 1]
    if {$distance > $worst} {
      set worst $distance
      set farthest $register
    }
  }
  if {$worst <= $reach} {
    break
  }
  set site [lindex [nearest_site $sites {*}$farthest] 0]
  if {$site in $ring_sites} {
    error "no site brings the ring_clk register at ([microns [lindex $farthest 0]],\
      [microns [lindex $farthest 1]]) within [microns $reach] um of a ring_clk spare flop"
  }
  lappend ring_sites $site
}
puts [format "registers: clk %d, ring_clk %d (%.1f%%); spare flops: clk %d, ring_clk %d" \
  $registers(clk) $registers(ring_clk) \
  [expr {100.0 * $registers(ring_clk) / ($registers(clk) + $registers(ring_clk))}] \
  $clk_flops [expr {2 * [llength $ring_sites]}]]

proc clock_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "port $port has no net"
  }
  return $net
}

# Gates and ties are kept from repair now. The flops stay free, on the clock nets as they leave
# the ports, so that the tree builder takes them in; the clock tree stage keeps them after it.
set index 0
set added 0
foreach site $sites {
  lassign $site x y
  set cluster spare_c$index
  set low [odb::dbNet_create $block ${cluster}_low]
  set source [odb::dbInst_create $block $tie ${cluster}_tie]
  [$source findITerm L] connect $low
  $source setDoNotTouch 1
  set cells [list $source]

  set count 0
  foreach {master number} $kinds {
    for {set copy 0} {$copy < $number} {incr copy} {
      set gate [odb::dbInst_create $block $master ${cluster}_gate$count]
      foreach iterm [$gate getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
          $iterm connect $low
        }
      }
      $gate setDoNotTouch 1
      lappend cells $gate
      incr count
    }
  }

  set clocks [lrepeat $::env(FLOW_SPARE_FLOPS) clk]
  if {$index in $ring_sites} {
    lappend clocks ring_clk ring_clk
  }
  set count 0
  foreach clock $clocks {
    set spare [odb::dbInst_create $block $flop ${cluster}_flop$count]
    [$spare findITerm CLK] connect [clock_net $clock]
    foreach iterm [$spare getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
        $iterm connect $low
      }
    }
    lappend cells $spare
    incr count
  }

  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  puts [format "%-12s %3d cells at (%7.2f, %6.2f), flops on %s, %d ring_clk registers nearest" \
    $cluster [llength $cells] [microns $x] [microns $y] [join [lsort -unique $clocks] " and "] \
    [lindex $catchment $index]]
  incr added [llength $cells]
  incr index
}
puts "spare cells added: $added in [llength $sites] clusters"

global_connect
detailed_placement
check_placement -verbose

save_stage 3_4_spares
write_verilog -remove_cells [list $::env(FLOW_TAP_CELL)] $build/3_4_spares.v
