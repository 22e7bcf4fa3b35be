source [file join [file dirname [info script]] common.tcl]
open_stage $::env(FLOW_PLACED_STAGE)

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set results {}
set failed 0

# a check passes with no problems, and then prints its text; else the first problems
proc result {name problems text} {
  global results failed
  if {[llength $problems]} {
    set text [join [lrange $problems 0 4] {; }]
    incr failed
  }
  lappend results [format "%-4s %-22s %s" [expr {[llength $problems] ? "FAIL" : "pass"}] $name $text]
}

proc level {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# outline
set site_height [[[$db findMaster $::env(FLOW_TAP_CELL)] getSite] getHeight]
set rows [expr {[$core dy] / double($site_height)}]
set width [microns [$core dx]]
set height [microns [$core dy]]
set aspect [expr {$width / $height}]
set text [format "core %.3f x %.3f um, %g rows, aspect %.3f" $width $height $rows $aspect]
set problems [expr {$rows == $::env(FLOW_CORE_ROWS) ? {} : [list "$rows rows"]}]
# the specification's band for the width over the height, its ends included (to 0.001)
lassign [expr {[info exists ::env(FLOW_ASPECT_BAND)] ? $::env(FLOW_ASPECT_BAND) : {1.4 1.6}}] aspect_low aspect_high
if {$aspect < $aspect_low - 0.0005 || $aspect > $aspect_high + 0.0005} {
  lappend problems [format "aspect %.3f outside %g to %g (core %.3f x %.3f um)" $aspect $aspect_low $aspect_high $width $height]
}
result outline $problems $text

# utilization
set cells 0.0
set taps 0.0
set macros 0.0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getName] eq $::env(FLOW_TAP_CELL)} {
    set taps [expr {$taps + $area}]
    incr tap_count
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core_area [expr {$width * $height}]
set netlist [odb::dbDoubleProperty_find $block flow_netlist_cell_area]
if {$netlist eq "NULL"} {
  result "utilization, netlist" [list "the floorplan did not record the netlist's cell area"] ""
} else {
  set sized [expr {100 * ([$netlist getValue] + $taps + $macros) / $core_area}]
  if {[info exists ::env(FLOW_CORE_WIDTH)] && $::env(FLOW_CORE_WIDTH) ne ""} {
    # a pinned outline: the starting utilization is reported, the placed one below is held
    set text [format "%.2f %% of the core at synthesis (outline pinned at %s um wide; %s %% sized it first)" \
      $sized $::env(FLOW_CORE_WIDTH) $::env(FLOW_UTILIZATION)]
    result "utilization, netlist" {} $text
  } else {
    set text [format "%.2f %% of the core at synthesis (target %s %%)" $sized $::env(FLOW_UTILIZATION)]
    result "utilization, netlist" [expr {abs($sized - $::env(FLOW_UTILIZATION)) <= 0.5 ? {} : [list $text]}] $text
  }
}
set placed [expr {100 * ($cells + $taps + $macros) / $core_area}]
set text [format "%.2f %% of the core (at most %s %%)" $placed $::env(FLOW_MAX_UTILIZATION)]
result "utilization, placed" [expr {$placed <= $::env(FLOW_MAX_UTILIZATION) ? {} : [list $text]}] $text

# banks: segment s in column s / 4 (west mirrored, east upright) and row s % 4, flush with the
# core, pins towards the middle
set bank_master [$db findMaster $::env(FLOW_BANK_MASTER)]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set banks {}
set wrong {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getMaster] ne $bank_master || ![regexp {bank(\d+)} $name -> segment]} {
    lappend wrong "$name is no bank"
    continue
  }
  dict set banks $segment $inst
  set box [$inst getBBox]
  set row [expr {$segment % 4}]
  set y [expr {[$core yMin] + $row * [$bank_master getHeight]}]
  if {$segment < 4} {
    set orient MY
    set x [$core xMin]
  } else {
    set orient R0
    set x [expr {[$core xMax] - [$bank_master getWidth]}]
  }
  if {[$inst getOrient] ne $orient || [$box xMin] != $x || [$box yMin] != $y} {
    lappend wrong "$name at ([microns [$box xMin]], [microns [$box yMin]]) [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend wrong "$name leaves the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend wrong "$name is off the manufacturing grid"
  }
  foreach other [dict values $banks] {
    set them [$other getBBox]
    if {$other ne $inst && [$them xMax] > [$box xMin] && [$them xMin] < [$box xMax]
        && [$them yMax] > [$box yMin] && [$them yMin] < [$box yMax]} {
      lappend wrong "$name overlaps [$other getName]"
    }
  }
  set clock_pin [[$inst findITerm clk] getBBox]
  if {([$clock_pin xMin] + [$clock_pin xMax] < [$box xMin] + [$box xMax]) == ($segment < 4)} {
    lappend wrong "$name has its pins on the outer edge"
  }
}
if {[dict size $banks] != 8} {
  lappend wrong "[dict size $banks] banks"
}
result banks $wrong "8 banks in two flush columns, pins inward"

# keep-out along the pin edges
set halo [dbu $::env(FLOW_MACRO_HALO)]
set intruders {}
dict for {segment bank} $banks {
  set box [$bank getBBox]
  if {$segment < 4} {
    set zone [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
  } else {
    set zone [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]
  }
  lassign $zone x0 y0 x1 y1
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst ne $bank && [$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      lappend intruders [$inst getName]
    }
  }
}
result keep-out [lmap cell $intruders {string cat "$cell within $::env(FLOW_MACRO_HALO) um of a pin edge"}] \
  "$::env(FLOW_MACRO_HALO) um clear beside every pin edge"

# ports: all on the south edge, in the order of the pin file, on a layer up to the top one
set ordered [concat {*}[read_pin_order $::env(FLOW_PIN_ORDER)]]
set top_level [level [lindex [split $::env(FLOW_ROUTING_LAYERS) -] 1]]
set misplaced {}
set last -1
foreach port $ordered {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    lappend misplaced "$port is no port"
    continue
  }
  set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
  if {[llength $boxes] != 1} {
    lappend misplaced "$port has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getRoutingLevel] > $top_level} {
    lappend misplaced "$port on [[$box getTechLayer] getName] at y [microns [$box yMin]]"
  }
  if {[$box xMin] <= $last} {
    lappend misplaced "$port out of order"
  }
  set last [$box xMin]
}
set signals [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] eq "SIGNAL" ? 1 : [continue]}}]]
if {$signals != [llength $ordered]} {
  lappend misplaced "$signals signal ports against [llength $ordered] in the pin file"
}
result ports $misplaced "[llength $ordered] ports on the south edge in pin file order"

# scan chains, followed from each scan_in through scan flops, buffers and inverters to its
# scan_out; functional loads behind the same cells are passed over
proc loads_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chained {}
set problems {}
set lengths {}
set ring_chain $::env(FLOW_SCAN_RING_CHAIN)
for {set chain 0} {$chain < $::env(FLOW_SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set clocks {}
  set end ""
  while {$end eq ""} {
    set loads [loads_behind $net]
    set next [lmap load $loads {expr {[string match *ITerm* $load] ? $load : [continue]}}]
    set ports {}
    foreach load $loads {
      if {[string match *BTerm* $load] && [$load getName] eq "scan_out\[$chain\]"} {
        lappend ports [$load getName]
      }
    }
    if {[llength $next] == 1 && ![llength $ports]} {
      set flop [[lindex $next 0] getInst]
      if {[dict exists $chained [$flop getName]]} {
        lappend problems "chain $chain loops at [$flop getName]"
        break
      }
      dict set chained [$flop getName] $chain
      lappend flops $flop
      dict set clocks [clock_port [$flop findITerm CLK]] 1
      set net [[$flop findITerm QN] getNet]
    } elseif {![llength $next] && $ports eq [list "scan_out\[$chain\]"]} {
      set end [lindex $ports 0]
    } else {
      lappend problems "chain $chain splits or breaks after [llength $flops] flops"
      break
    }
  }
  set expected [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  if {[dict keys $clocks] ne [list $expected]} {
    lappend problems "chain $chain runs on [dict keys $clocks], not $expected"
  }
  if {[llength $flops] > $::env(FLOW_SCAN_MAX_LENGTH) || ![llength $flops]} {
    lappend problems "chain $chain has [llength $flops] flops"
  }
  if {[llength $flops] && [regexp {sync_q\\?\[0\\?\]} [[lindex $flops end] getName]]} {
    lappend problems "chain $chain ends on a synchronizer's first stage"
  }
  lappend lengths [llength $flops]
}
# spare flops stay off the chains with their scan inputs tied, and are counted apart
set unchained 0
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $chained [$inst getName]]} {
    continue
  }
  set tied 1
  foreach pin {SE SI} {
    set net [[$inst findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      set tied 0
    }
  }
  if {[info exists ::env(FLOW_SPARE_PATTERN)] && [string match $::env(FLOW_SPARE_PATTERN) [$inst getName]] && $tied} {
    incr spares
  } else {
    incr unchained
  }
}
if {$unchained} {
  lappend problems "$unchained scan flops in no chain"
}
result "scan chains" $problems "lengths [join $lengths { }], chain $ring_chain on ring_clk[expr {
  $spares ? ", $spares spare flops off the chains" : ""}]"

# layers: signal routing, ports and the power grid stay within the lane's layers
set layer_problems {}
if {[$block getMaxRoutingLayer] > $top_level} {
  lappend layer_problems "routing up to level [$block getMaxRoutingLayer]"
}
if {[level $::env(FLOW_PIN_LAYER)] > $top_level} {
  lappend layer_problems "ports on $::env(FLOW_PIN_LAYER)"
}
set supply_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_problems "[$net getName] on [[$wire getTechLayer] getName]"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_pins [[$box getTechLayer] getName] 1
      }
    }
  }
}
if {[dict keys $supply_pins] ne [list [lindex [split $::env(FLOW_ROUTING_LAYERS) -] 1]]} {
  lappend layer_problems "supply pins on [dict keys $supply_pins]"
}
result layers [lsort -unique $layer_problems] \
  "signals $::env(FLOW_ROUTING_LAYERS), ports $::env(FLOW_PIN_LAYER), supply pins [dict keys $supply_pins]"

set report [open $reports/3_7_check_floorplan.rpt w]
puts $report [join $results \n]
close $report
puts [join $results \n]
if {$failed} {
  exit 1
}
