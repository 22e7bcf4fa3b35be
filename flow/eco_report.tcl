# figures of the ECO stage: what changed against the frozen lane, and timing before and after

proc is_filler {inst} {
  expr {[[$inst getMaster] getName] in $::env(FLOW_FILL_CELLS)}
}

# every cell but fill, as name -> {master x y orientation}
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

proc filler_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $places
}

proc worst_path_slack {pins side scene} {
  set path [lindex [find_timing_paths -to $pins -path_delay $side -scenes $scene] 0]
  if {$path eq ""} {
    return NaN
  }
  get_property $path slack
}

proc timing_figures {pins} {
  dict create \
    setup_slow [worst_slack -max -scene slow] \
    hold_slow [worst_slack -min -scene slow] \
    hold_fast [worst_slack -min -scene fast] \
    changed_setup_slow [worst_path_slack $pins max slow] \
    changed_hold_fast [worst_path_slack $pins min fast]
}

# the routing of each net in a DEF's NETS section, as written
proc def_routes {file} {
  set routes {}
  set handle [open $file]
  set inside 0
  set name ""
  set route ""
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    set line [string trim $line]
    if {[string match "- *" $line]} {
      set name [lindex [split $line " "] 1]
      set route ""
    }
    if {[string match "*+ ROUTED*" $line] || $route ne ""} {
      append route $line \n
    }
    if {[string index $line end] eq ";" && $name ne ""} {
      dict set routes $name $route
      set name ""
    }
  }
  close $handle
  return $routes
}

proc write_eco_report {file} {
  global start build block before_cells before_fill endpoints spares_used repaired timing_before timing_routed
  global timing_after
  set after_cells [cell_places $block]
  set after_fill [filler_places $block]

  set added {}
  set removed {}
  set resized {}
  set moved {}
  dict for {name place} $after_cells {
    if {![dict exists $before_cells $name]} {
      lappend added [list $name [lindex $place 0]]
      continue
    }
    set old [dict get $before_cells $name]
    if {[lindex $old 0] ne [lindex $place 0]} {
      lappend resized [list $name [lindex $old 0] [lindex $place 0]]
    }
    if {[lrange $old 1 end] ne [lrange $place 1 end]} {
      lappend moved [list $name [lrange $old 1 end] [lrange $place 1 end]]
    }
  }
  dict for {name place} $before_cells {
    if {![dict exists $after_cells $name]} {
      lappend removed [list $name [lindex $place 0]]
    }
  }
  set fill_kept 0
  dict for {name place} $after_fill {
    if {[dict exists $before_fill $name] && [dict get $before_fill $name] eq $place} {
      incr fill_kept
    }
  }

  set old_routes [def_routes $start.def]
  set new_routes [def_routes $build/6_final.def]
  set changed_nets 0
  set new_nets 0
  set gone_nets 0
  set rerouted {}
  dict for {name route} $new_routes {
    if {![dict exists $old_routes $name]} {
      incr new_nets
      lappend rerouted "$name (new)"
    } elseif {[dict get $old_routes $name] ne $route} {
      incr changed_nets
      lappend rerouted $name
    }
  }
  dict for {name route} $old_routes {
    if {![dict exists $new_routes $name]} {
      incr gone_nets
      lappend rerouted "$name (removed)"
    }
  }

  set report [open $file w]
  puts $report "start    $start.odb"
  puts $report "netlist  $::env(FLOW_ECO_NETLIST)"
  puts $report [format "%-26s %6d  (reading %s)" "changed register inputs" [llength $endpoints] $::env(FLOW_ECO_SOURCES)]
  puts $report [format "%-26s %6d" "cells added" [llength $added]]
  puts $report [format "%-26s %6d" "  of them by timing repair" $repaired]
  puts $report [format "%-26s %6d" "spare cells used" [llength $spares_used]]
  puts $report [format "%-26s %6d" "cells removed" [llength $removed]]
  puts $report [format "%-26s %6d" "cells resized" [llength $resized]]
  puts $report [format "%-26s %6d" "cells moved" [llength $moved]]
  puts $report [format "%-26s %6d  (%d changed, %d new, %d removed)" "nets rerouted" [llength $rerouted] \
    $changed_nets $new_nets $gone_nets]
  puts $report [format "%-26s %6d  of %d (%d before)" "fill cells kept in place" $fill_kept [dict size $after_fill] [dict size $before_fill]]
  puts $report ""
  puts $report "slack (ps): the frozen lane, the copy on global routes before repair, the ECO lane"
  puts $report [format "%-30s %9s %9s %9s" "" frozen copied after]
  foreach {key label} {setup_slow "setup at SS" hold_slow "hold at SS" hold_fast "hold at FF"
                       changed_setup_slow "changed inputs, setup at SS" changed_hold_fast "changed inputs, hold at FF"} {
    puts $report [format "%-30s %9.1f %9.1f %9.1f" $label [dict get $timing_before $key] \
      [dict get $timing_routed $key] [dict get $timing_after $key]]
  }
  foreach {title rows} [list "cells added" $added "spare cells used (cell, master, in place of)" $spares_used \
                           "cells removed" $removed "cells resized" $resized "cells moved" $moved] {
    puts $report "\n$title"
    foreach row $rows {
      puts $report "  [join $row {  }]"
    }
  }
  puts $report "\nnets rerouted"
  foreach name [lsort $rerouted] {
    puts $report "  $name"
  }
  close $report

  set summary [open $file]
  puts [join [lrange [split [read $summary] \n] 0 18] \n]
  close $summary
}
