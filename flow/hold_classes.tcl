source [file join [file dirname [info script]] common.tcl]
foreach lib $::env(FLOW_LIBS_FAST) {
  read_liberty $lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CLASSES_SDC)
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

set output_dir [expr {[info exists ::env(CLASSES_REPORTS)] ? $::env(CLASSES_REPORTS) : $reports}]
set worst_count [expr {[info exists ::env(CLASSES_WORST)] ? $::env(CLASSES_WORST) : 3}]
set early_def [expr {[info exists ::env(CLASSES_CTS_DEF)] ? $::env(CLASSES_CTS_DEF) : "$build/4_cts.def"}]
file mkdir $output_dir
set block [ord::get_db_block]
set macro_master $::env(FLOW_BANK_MASTER)

# the flow's on-chip variation, to price the clock paths below their common pin
set early_derate 0.95
set late_derate 1.05

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc first_unit {name} {
  regsub {\\?\[.*$} [lindex [split $name ./] 0] {} unit
  return $unit
}

proc is_macro_pin {pin} {
  expr {![get_property $pin is_port] && [get_property [get_property $pin instance] is_macro]}
}

# classes in order of precedence: a path takes the first that fits
proc classify {start end start_clock end_clock} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  set scan [expr {!$end_port && [get_property [get_property $end liberty_port] name] eq "SI"}]
  set ring [expr {"ring_clk" in [list $start_clock $end_clock]}]
  if {$::level eq "pss_lane"} {
    if {!$end_port && [get_property [get_property $end instance] ref_name] eq $::macro_master} {
      return "bank inputs"
    }
    if {$scan} {
      return "scan shift"
    }
    if {($start_port && [get_property $start direction] eq "input") || $end_port} {
      return "lane boundary"
    }
    if {$ring} {
      return "ring"
    }
    return "rest"
  }
  if {[is_macro_pin $start] || [is_macro_pin $end]} {
    return "lane-to-spine crossing"
  }
  if {$scan} {
    return "scan shift"
  }
  if {[string match u_collect* $start_name] && [string match u_collect* $end_name]} {
    return "collectors' stages"
  }
  if {$ring || [string match u_ring_spine* $start_name] || [string match u_ring_spine* $end_name]} {
    return "ring relays"
  }
  return "rest"
}
if {$level eq "pss_lane"} {
  set class_names {"bank inputs" "scan shift" "lane boundary" "ring" "rest"}
} else {
  set class_names {"lane-to-spine crossing" "scan shift" "collectors' stages" "ring relays" "rest"}
}

# endpoints behind a buffer, through any combinational cell, by the number of cells passed
proc endpoints_of {buffer} {
  set found {}
  set seen [list [get_full_name $buffer]]
  set outputs [get_pins -of_objects $buffer -filter "direction == output"]
  set depth 0
  while {[llength $outputs] && $depth < 32} {
    set next {}
    foreach output $outputs {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} {
        continue
      }
      foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend found [list $depth $port]
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_property $load instance]
        if {[get_property $inst is_macro] || [get_property $inst is_sequential] || [get_property $inst is_clock_gate]} {
          lappend found [list $depth $load]
        } elseif {[get_full_name $inst] ni $seen} {
          lappend seen [get_full_name $inst]
          lappend next {*}[get_pins -of_objects $inst -filter "direction == output"]
        }
      }
    }
    set outputs $next
    incr depth
  }
  return $found
}

# buffers of the clock tree stage's repair
set early {}
if {[file exists $early_def]} {
  set def [open $early_def]
  while {[gets $def line] >= 0} {
    if {[regexp {^\s*-\s+(hold\S*)\s} $line -> name]} {
      dict set early $name 1
    }
  }
  close $def
}

# buffer classes
set buffers [get_cells -quiet hold*]
set unclassified {}
set mixed 0
set class_of {}
set pair_of {}
set pairs {}
foreach buffer $buffers {
  set name [get_full_name $buffer]
  set input [get_pins -of_objects $buffer -filter "direction == input"]
  set ends [endpoints_of $buffer]
  if {![llength $ends]} {
    lappend unclassified "$name: no endpoint"
    continue
  }

  # the nearest endpoints, the one with least hold slack first
  set nearest [lindex [lsort -integer -index 0 $ends] 0 0]
  set candidates {}
  foreach item $ends {
    lassign $item depth pin
    if {$depth == $nearest} {
      lappend candidates [list [get_property $pin slack_min] $pin]
    }
  }
  set candidates [lsort -real -index 0 $candidates]
  set classes {}
  set chosen {}
  foreach candidate $candidates {
    set end [lindex $candidate 1]
    set path [lindex [find_timing_paths -through $input -to $end -path_delay min] 0]
    if {$path eq ""} {
      continue
    }
    set start [get_property $path startpoint]
    set class [classify $start $end [get_name [get_property $path startpoint_clock]] \
      [get_name [get_property $path endpoint_clock]]]
    if {$chosen eq ""} {
      set chosen [list $class $start $end [get_property $path slack]]
    }
    dict set classes $class 1
  }
  if {$chosen eq ""} {
    lappend unclassified "$name: no timed hold path to [llength $candidates] endpoint(s)"
    continue
  }
  if {[dict size $classes] > 1} {
    incr mixed
  }
  lassign $chosen class start end slack
  dict set class_of $name $class
  set key [list $class [get_full_name $start] [get_full_name $end]]
  dict set pair_of $name $key
  if {![dict exists $pairs $key] || $slack < [lindex [dict get $pairs $key] 3]} {
    dict set pairs $key [list $start $input $end $slack]
  }
}

if {[llength $unclassified]} {
  foreach line $unclassified {
    puts "unclassified $line"
  }
  error "[llength $unclassified] hold buffers could not be classified"
}
foreach class [lsort -unique [dict values $class_of]] {
  if {$class ni $class_names} {
    error "class $class is not listed"
  }
}

# clock paths of a path, from the expanded report
proc is_clock_line {pin cell} {
  if {$cell in {in out}} {
    return [expr {$pin in $::clock_ports}]
  }
  sta::is_clock [get_pins $pin]
}

proc location {pin} {
  if {[get_property $pin is_port]} {
    set box [[$::block findBTerm [string map {\\ {}} [get_full_name $pin]]] getBBox]
  } elseif {[is_macro_pin $pin]} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_property $pin instance]] getBBox]
  }
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc path_details {start through end} {
  set path [lindex [find_timing_paths -from $start -through $through -to $end -path_delay min] 0]
  set details [dict create slack [expr {[get_property $path slack]}]]

  # delay of the hold buffers, each with the wire it drives
  set points [get_property $path points]
  set buffer_delay 0.0
  for {set index 0} {$index < [llength $points] - 2} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    if {[string match hold* [get_full_name [get_property $pin instance]]] && [get_property $pin direction] eq "input"} {
      set buffer_delay [expr {$buffer_delay + [get_property [lindex $points $index+2] arrival] \
        - [get_property [lindex $points $index] arrival]}]
    }
  }
  dict set details buffer_delay $buffer_delay

  with_output_to_variable text [list report_checks -from $start -through $through -to $end -path_delay min \
    -format full_clock_expanded -digits 3]
  set section launch
  set launch {}
  set capture {}
  set in_clock 1
  foreach key {uncertainty crpr hold input_delay output_delay} {
    dict set details $key 0.0
  }
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> arrival]} {
      set section capture
      continue
    }
    if {[string match "*data required time*" $line]} {
      break
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)} $line -> delay time pin cell]} {
      if {$section eq "capture"} {
        lappend capture [list $pin $cell $time]
      } elseif {$in_clock && [is_clock_line $pin $cell]} {
        lappend launch [list $pin $cell $time]
      } else {
        set in_clock 0
      }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*\S)\s*$} $line -> delay time what]} {
      switch -glob -- $what {
        "clock uncertainty" { dict set details uncertainty $delay }
        "clock reconvergence pessimism" { dict set details crpr $delay }
        "library hold time" { dict set details hold $delay }
        "input external delay" { dict set details input_delay $delay; set in_clock 0 }
        "output external delay" { dict set details output_delay $delay }
      }
    }
  }

  # where the clock paths part
  set common ""
  set common_launch 0.0
  set common_capture 0.0
  foreach one $launch other $capture {
    if {$one eq "" || $other eq "" || [lindex $one 0] ne [lindex $other 0]} {
      break
    }
    set common [lindex $one 0]
    set common_launch [lindex $one 2]
    set common_capture [lindex $other 2]
  }
  set launch_arrival [expr {[llength $launch] ? [lindex $launch end 2] : 0.0}]
  set capture_arrival [expr {[llength $capture] ? [lindex $capture end 2] : 0.0}]
  dict set details data_delay [expr {$arrival - $launch_arrival}]
  set launch_own [expr {$launch_arrival - $common_launch}]
  set capture_own [expr {$capture_arrival - $common_capture}]
  dict set details launch $launch
  dict set details capture $capture
  dict set details common $common
  dict set details launch_arrival $launch_arrival
  dict set details capture_arrival $capture_arrival
  dict set details launch_own $launch_own
  dict set details capture_own $capture_own
  dict set details derate_cost [expr {$launch_own * (1.0 / $::early_derate - 1.0) \
    + $capture_own * (1.0 - 1.0 / $::late_derate)}]

  # clock gates on each side
  set gates {}
  foreach side {launch capture} {
    dict set gates $side [lmap item [dict get $details $side] {
      if {![string match ICG* [lindex $item 1]] || ![string match */GCLK [lindex $item 0]]} continue
      file dirname [lindex $item 0]
    }]
  }
  dict set details other_gate [expr {[dict get $gates launch] ne [dict get $gates capture]}]

  lassign [location $start] x1 y1
  lassign [location $end] x2 y2
  dict set details distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  return $details
}

proc median {values} {
  if {![llength $values]} {
    return 0.0
  }
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# figures of every buffered pair
set figures {}
dict for {key value} $pairs {
  lassign $value start through end slack
  dict set figures $key [path_details $start $through $end]
}

set out [open $output_dir/hold_classes.txt w]
puts $out [format "# %s, hold at FF on 6_final, constraints %s, derates %.2f/%.2f" $level $::env(CLASSES_SDC) \
  $early_derate $late_derate]
puts $out "# a buffer takes the class of its nearest endpoint (fewest cells between, then least hold slack)"
puts $out "# and of the worst hold path through it to that endpoint; $mixed buffers also reach endpoints of another class"
puts $out ""
puts $out [format "%-24s %8s %8s %8s %8s %8s" class buffers "at cts" "at route" pairs "per pair"]
set total 0
foreach class $class_names {
  set names [dict keys [dict filter $class_of value $class]]
  set count [llength $names]
  incr total $count
  set at_cts [llength [lmap name $names {expr {[dict exists $early $name] ? 1 : [continue]}}]]
  set class_pairs [llength [dict keys $pairs [list $class *]]]
  set at_route [expr {[dict size $early] ? $count - $at_cts : "-"}]
  set at_cts [expr {[dict size $early] ? $at_cts : "-"}]
  puts $out [format "%-24s %8d %8s %8s %8d %8.1f" $class $count $at_cts $at_route $class_pairs \
    [expr {$class_pairs ? double($count) / $class_pairs : 0.0}]]
}
puts $out [format "%-24s %8d" total $total]

# medians over the pairs of each class
set used [lmap class $class_names {expr {[llength [dict keys $figures [list $class *]]] ? $class : [continue]}}]
set fields {
  launch_arrival  "launch clock arrival"
  capture_arrival "capture clock arrival"
  launch_own      "launch clock below the common pin"
  capture_own     "capture clock below the common pin"
  derate_cost     "derate spread below the common pin"
  crpr            "crpr credit"
  uncertainty     "uncertainty"
  hold            "hold time"
  data_delay      "data path"
  buffer_delay    "of which hold buffers"
  slack           "slack"
  bare            "slack without the buffers"
  distance        "register distance (um)"
}
foreach key [dict keys $figures] {
  dict set figures $key bare [expr {[dict get $figures $key slack] - [dict get $figures $key buffer_delay]}]
}
puts $out ""
puts $out "medians over the buffered pairs, ps"
puts $out [format "%-42s%s" "" [join [lmap class $used {format %24s $class}] ""]]
dict for {field label} $fields {
  set row [format %-42s $label]
  foreach class $used {
    set keys [dict keys $figures [list $class *]]
    append row [format %24.1f [median [lmap key $keys {dict get $figures $key $field}]]]
  }
  puts $out $row
}

# pairs across clock gates, and pairs that the margin or the uncertainty alone put under
set counts {
  other_gate "pairs clocked through different gates"
  margin     "pairs that meet hold without buffers"
  uncertain  "pairs short by less than the uncertainty"
}
foreach key [dict keys $figures] {
  set bare [dict get $figures $key bare]
  dict set figures $key margin [expr {$bare >= 0.0}]
  dict set figures $key uncertain [expr {$bare < 0.0 && $bare + [dict get $figures $key uncertainty] >= 0.0}]
}
dict for {field label} $counts {
  set row [format %-42s $label]
  foreach class $used {
    set keys [dict keys $figures [list $class *]]
    append row [format %24d [tcl::mathop::+ 0 {*}[lmap key $keys {dict get $figures $key $field}]]]
  }
  puts $out $row
  set row [format %-42s "  buffers on them"]
  foreach class $used {
    set keys [dict values [dict filter $pair_of value [list $class *]]]
    append row [format %24d [tcl::mathop::+ 0 {*}[lmap key $keys {dict get $figures $key $field}]]]
  }
  puts $out $row
}

# where the clock paths part, and the units each class joins
foreach class $class_names {
  set keys [dict keys $figures [list $class *]]
  if {![llength $keys]} {
    continue
  }
  puts $out ""
  puts $out "$class: units joined (start -> end) and where the clock paths part, by pairs"
  set flows {}
  set parts {}
  foreach key $keys {
    lassign $key - start end
    dict incr flows "[first_unit $start] -> [first_unit $end]"
    set common [dict get $figures $key common]
    set cell [lindex [lsearch -inline -index 0 [dict get $figures $key launch] $common] 1]
    dict incr parts [expr {$common eq "" ? "no common pin" : "[first_unit $common] ($cell)"}]
  }
  foreach {flow count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $flows] 0 15] {
    puts $out [format "  %6d pairs  %s" $count $flow]
  }
  foreach {part count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $parts] 0 9] {
    puts $out [format "  %6d pairs  part at %s" $count $part]
  }
}

# worst pairs of each class
proc clock_cells {items} {
  set cells {}
  foreach item $items {
    lassign $item pin cell
    set name [expr {$cell in {in out} ? $pin : [file dirname $pin]}]
    if {[lindex $cells end] ne $name} {
      lappend cells $name
    }
  }
  join $cells " > "
}

foreach class $class_names {
  set ranked [lsort -real -index 1 [lmap key [dict keys $figures [list $class *]] {
    list $key [dict get $figures $key slack]
  }]]
  foreach item [lrange $ranked 0 [expr {$worst_count - 1}]] {
    set key [lindex $item 0]
    lassign $key - start end
    set details [dict get $figures $key]
    dict with details {
      puts $out ""
      puts $out "$class: $start -> $end"
      puts $out "  launch clock   [clock_cells $launch]"
      puts $out "  capture clock  [clock_cells $capture]"
      puts $out [format "  common pin     %s" [expr {$common eq "" ? "none" : $common}]]
      puts $out [format "  clock arrival  launch %.1f  capture %.1f  skew %.1f ps" $launch_arrival $capture_arrival \
        [expr {$capture_arrival - $launch_arrival}]]
      puts $out [format "  own clock path launch %.1f (x%.2f)  capture %.1f (x%.2f)  derate spread %.1f  crpr %.1f ps" \
        $launch_own $early_derate $capture_own $late_derate $derate_cost $crpr]
      puts $out [format "  uncertainty %.1f  hold time %.1f  input delay %.1f  output delay %.1f ps" \
        $uncertainty $hold $input_delay $output_delay]
      puts $out [format "  data path %.1f, of which hold buffers %.1f ps" $data_delay $buffer_delay]
      puts $out [format "  slack %.1f ps, without the buffers %.1f ps" $slack [expr {$slack - $buffer_delay}]]
      puts $out [format "  distance %.1f um (manhattan)" $distance]
    }
  }
}
close $out
puts "written $output_dir/hold_classes.txt"

# one line a pair, for sorting and plotting
set out [open $output_dir/hold_classes_pairs.txt w]
puts $out [join {class buffers slack bare skew launch_own capture_own derate crpr hold distance other_gate start end} \t]
set buffer_count {}
foreach key [dict values $pair_of] {
  dict incr buffer_count $key
}
dict for {key details} $figures {
  lassign $key class start end
  set skew [expr {[dict get $details capture_arrival] - [dict get $details launch_arrival]}]
  set row [list $class [dict get $buffer_count $key]]
  foreach value [list [dict get $details slack] [dict get $details bare] $skew] {
    lappend row [format %.1f $value]
  }
  foreach field {launch_own capture_own derate_cost crpr hold distance} {
    lappend row [format %.1f [dict get $details $field]]
  }
  lappend row [dict get $details other_gate] $start $end
  puts $out [join $row \t]
}
close $out

# Scan hops: every SI pin fed by another register's output, through buffers and inverters, and
# how many of them join registers behind different clock gates. Only these hops have clocks that
# part above a gate, so they bound what the scan shift class can be brought down to.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return port
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
  return port
}

set hops 0
set across 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [$scan_in getNet]
  set source NULL
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[$cell findITerm CLK] ne "NULL"} {
      set source $cell
      break
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$source eq "NULL"} {
    continue
  }
  incr hops
  if {[clock_gate_of $source] ne [clock_gate_of $inst]} {
    incr across
  }
}
set out [open $output_dir/hold_classes.txt a]
puts $out [format "\nscan hops between registers %d, of them between different clock gates %d" $hops $across]
close $out
