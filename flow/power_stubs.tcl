# current enters a lane's M6 straps only at the top's M7 stubs, so the lane's IR-drop run takes
# its sources at exactly these points. Offsets are in um from the west edge of the lane's core,
# which the mirrored placement of lanes 4 to 7 leaves unchanged.
set stub_layer M7
set stub_width 0.544
set stub_shift {VDD -0.544 VSS 0.544}

# n = ceil(W / 20 um) positions spaced W / n apart, half a spacing before the first and after the last
proc stub_positions {core_width} {
  set count [expr {int(ceil($core_width / 20.0 - 1e-6))}]
  set spacing [expr {$core_width / $count}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {round(($index + 0.5) * $spacing * 1000) / 1000.0}]
  }
  return $positions
}

# centre x of every stub of a net, as offsets from the west edge of the lane's core
proc stub_offsets {core_width net} {
  set shift [dict get $::stub_shift $net]
  lmap position [stub_positions $core_width] {expr {$position + $shift}}
}

# feed points {M6 x y} in um where the stubs of each net cross the lane's own M6 straps of that
# net, for a session with the lane's grid loaded
proc lane_stub_sources {block} {
  set per_micron [expr {double([[[$block getDataBase] getTech] getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set west [expr {[$core xMin] / $per_micron}]
  set width [expr {([$core xMax] - [$core xMin]) / $per_micron}]
  set sources {}
  foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $per_micron}]
        foreach offset [stub_offsets $width $net] {
          set x [expr {$west + $offset}]
          if {$x * $per_micron > [$box xMin] && $x * $per_micron < [$box xMax]} {
            lappend points [list M6 [format %.3f $x] [format %.3f $y]]
          }
        }
      }
    }
    if {![llength $points]} {
      error "no M6 strap of $net lies under a stub"
    }
    dict set sources $net [lsort -real -index 2 [lsort -real -index 1 $points]]
  }
  return $sources
}
