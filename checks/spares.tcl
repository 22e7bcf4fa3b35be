set level [expr {[info exists ::env(SPARES_LEVEL)] ? $::env(SPARES_LEVEL) : "pss_lane"}]
set build [expr {[info exists ::env(SPARES_BUILD)] ? $::env(SPARES_BUILD) : "build/$level"}]
set stage [expr {[info exists ::env(SPARES_DB)] && $::env(SPARES_DB) ne "" ? $::env(SPARES_DB) : "$build/6_final.odb"}]
set out [expr {[info exists ::env(SPARES_OUT)] ? $::env(SPARES_OUT) : "build/checks/spares/$level"}]
file mkdir $out
set name spares-$level
set result [open $out/$name.txt w]

proc give_up {text} {
  puts $::result "FAIL $::name: cannot run, $text"
  close $::result
  puts "cannot run: $text"
  exit 1
}

proc plain {name} {
  string map {\\ {}} $name
}

proc counted {number noun} {
  expr {$number == 1 ? "1 $noun" : "$number ${noun}s"}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# the port behind a clock pin, through buffers, inverters and clock gates, or the place where the
# trace stops; the same rule as the flow's clock_port, with the result kept for each net
proc clock_root {iterm} {
  set net [$iterm getNet]
  set path {}
  set root ""
  while {$root eq ""} {
    if {$net eq "NULL"} {
      set root "unconnected"
      break
    }
    set key [$net getId]
    if {[dict exists $::roots $key]} {
      set root [dict get $::roots $key]
      break
    }
    if {$key in $path || [llength $path] > 200} {
      set root "a loop at [plain [$net getName]]"
      break
    }
    lappend path $key
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
      break
    }
    if {$root ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set root "undriven net [plain [$net getName]]"
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      set root "[plain [$inst getName]] ([[$inst getMaster] getName])"
      break
    }
    set net [$input getNet]
  }
  foreach key $path {
    dict set ::roots $key $root
  }
  return $root
}

# count of each kind in each cluster
proc tally {cluster kind} {
  set held [expr {[dict exists $::cluster_kinds $cluster] ? [dict get $::cluster_kinds $cluster] : {}}]
  dict incr held $kind
  dict set ::cluster_kinds $cluster $held
}

# the largest distance from any of the points (x y name, flat) to its nearest spare (x y name), and
# the point and spare that set it. The spares are sorted by x, and the search runs outwards from
# each point's x until no nearer spare can remain; a point stops as soon as it is known to lie
# nearer than the worst one so far.
proc farthest {points spares} {
  set spares [lsort -integer -index 0 $spares]
  set xs [lmap spare $spares {lindex $spare 0}]
  set last [expr {[llength $spares] - 1}]
  set huge [expr {1 << 60}]
  set worst -1
  set found {}
  foreach {x y point} $points {
    set best $huge
    set left [lsearch -integer -sorted -bisect $xs $x]
    set right [expr {$left + 1}]
    while {1} {
      set dleft [expr {$left >= 0 ? $x - [lindex $xs $left] : $huge}]
      set dright [expr {$right <= $last ? [lindex $xs $right] - $x : $huge}]
      if {$dleft <= $dright} {
        set dx $dleft
        set index $left
        incr left -1
      } else {
        set dx $dright
        set index $right
        incr right
      }
      if {$dx >= $best} {
        break
      }
      lassign [lindex $spares $index] sx sy spare
      set distance [expr {$dx + abs($y - $sy)}]
      if {$distance < $best} {
        set best $distance
        set nearest $spare
        if {$best <= $worst} {
          break
        }
      }
    }
    if {$best > $worst} {
      set worst $best
      set found [list $point $nearest]
    }
  }
  return [list $worst {*}$found]
}

# settings
foreach setting {FLOW_SPARE_KINDS FLOW_SPARE_FLOP FLOW_SPARE_FLOPS FLOW_SPARE_TIE FLOW_SPARE_BOUND
                 FLOW_SPARE_RING_BOUND FLOW_SPARE_SHARE} {
  if {![info exists ::env($setting)] || [string trim $::env($setting)] eq ""} {
    give_up "$setting is not set"
  }
}
set kinds {}
foreach entry $::env(FLOW_SPARE_KINDS) {
  if {![regexp {^([^:]+):(\d+)$} $entry -> master count]} {
    give_up "FLOW_SPARE_KINDS has $entry, not MASTER:COUNT"
  }
  dict set kinds $master $count
}
set flop_kind $::env(FLOW_SPARE_FLOP)
set tie_kind $::env(FLOW_SPARE_TIE)
foreach setting {FLOW_SPARE_BOUND FLOW_SPARE_RING_BOUND FLOW_SPARE_SHARE} {
  if {![string is double -strict $::env($setting)]} {
    give_up "$setting is $::env($setting), not a number"
  }
}
foreach setting {FLOW_SPARE_FLOPS FLOW_SPARE_RING_PAIRS} {
  if {[info exists ::env($setting)] && ![string is digit -strict $::env($setting)]} {
    give_up "$setting is $::env($setting), not a count"
  }
}
set bound $::env(FLOW_SPARE_BOUND)
set ring_bound $::env(FLOW_SPARE_RING_BOUND)
set share_least $::env(FLOW_SPARE_SHARE)
set clk_flops $::env(FLOW_SPARE_FLOPS)
set ring_pairs [expr {[info exists ::env(FLOW_SPARE_RING_PAIRS)] ? $::env(FLOW_SPARE_RING_PAIRS) : 1}]
set clocks {clk ring_clk}

# A change that took spares lists them in SPARES_CHANGE (role, instance, master and function,
# tab-separated). It is judged by what it left, and the base's kinds and bounds are only reported.
set change [expr {[info exists ::env(SPARES_CHANGE)] ? [string trim $::env(SPARES_CHANGE)] : ""}]
set taken {}
if {$change ne ""} {
  if {![file isfile $change]} {
    give_up "$change is missing"
  }
  set list [open $change]
  foreach line [split [read $list] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      give_up "$change has \"$line\", not role, instance, master and function"
    }
    lassign $fields role inst_name master_name function
    if {[dict exists $taken $inst_name]} {
      give_up "$change takes $inst_name twice"
    }
    dict set taken $inst_name [list $role $master_name $function]
  }
  close $list
  if {![dict size $taken]} {
    give_up "$change takes no spare"
  }
}

if {![file isfile $stage]} {
  give_up "$stage is missing"
}
if {[catch {read_db $stage} message]} {
  give_up "cannot read $stage: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$stage holds no design"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]

if {[catch {

# standard cells, spares and registers
set excluded {}
set excluded_masters {}
set sequential {}
set cells 0
set unplaced {}
set served {}
set spares {}
set spare_count 0
set spare_area 0
set by_master {}
set clusters {}
set cluster_kinds {}
set spare_gates {}
set spare_flops {}
set registers {}
set roots {}
set found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    dict incr excluded $type
    dict set excluded_masters $type [$master getName] 1
    continue
  }
  incr cells
  if {![$inst isPlaced]} {
    lappend unplaced [plain [$inst getName]]
    continue
  }
  set master_name [$master getName]
  if {![dict exists $sequential $master_name]} {
    set clocked 0
    set output 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      } elseif {[$mterm getIoType] eq "OUTPUT" && [$mterm getName] in {Q QN}} {
        set output 1
      }
    }
    dict set sequential $master_name [expr {$clocked && $output}]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst_name [plain [$inst getName]]
  if {[string match spare_* $inst_name] && ![dict exists $taken $inst_name]} {
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    dict incr by_master $master_name
    set cluster ""
    if {[regexp {^spare_(.+)_(tie|gate\d+|flop\d+)$} $inst_name -> cluster]} {
      dict set clusters $cluster 1
    }
    lappend spares $inst
    if {[dict get $sequential $master_name]} {
      set root [clock_root [$inst findITerm CLK]]
      dict lappend spare_flops $root [list $x $y $inst_name]
      tally $cluster "flops on $root"
    } else {
      dict lappend spare_gates $master_name [list $x $y $inst_name]
      tally $cluster $master_name
    }
    continue
  }
  lappend served $x $y $inst_name
  set root ""
  if {[dict get $sequential $master_name]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq "ring_clk"} {
      lappend registers $x $y $inst_name
    }
  }

  # a taken spare is logic now, and the remaining spares serve it too
  if {[dict exists $taken $inst_name]} {
    dict set found $inst_name [list $master_name $root]
    if {[regexp {^spare_(.+)_(tie|gate\d+|flop\d+)$} $inst_name -> cluster]} {
      dict set clusters $cluster 1
    }
  }
}
set spare_area [expr {$spare_area / double($units * $units)}]
set share [expr {$cells ? 100.0 * $spare_count / $cells : 0.0}]

# what the change took, by master and by clock
set change_problems {}
set taken_masters {}
set taken_clocks {}
dict for {inst_name entry} $taken {
  lassign $entry role master_name
  if {![dict exists $found $inst_name]} {
    lappend change_problems "$inst_name ($role) is not a placed cell of $level"
    continue
  }
  lassign [dict get $found $inst_name] placed_master root
  if {![string match spare_* $inst_name]} {
    lappend change_problems "$inst_name ($role) is not a spare"
  } elseif {$placed_master ne $master_name} {
    lappend change_problems "$inst_name ($role) is $placed_master, listed as $master_name"
  }
  dict incr taken_masters $placed_master
  if {$root ne ""} {
    dict incr taken_clocks $root
  }
}

# ties: every input of a spare, but a flop's clock, on a net that a spare tie drives and only
# spares load
set tie_problems {}
set tie_nets {}
set tie_shared {}
set inputs 0
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[$iterm getIoType] ne "INPUT" || $type in {POWER GROUND}
        || $type eq "CLOCK" && [dict get $sequential [[$inst getMaster] getName]]} {
      continue
    }
    incr inputs
    set pin [plain [$inst getName]]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend tie_problems "$pin is floating"
      continue
    }
    set key [$net getId]
    if {![dict exists $tie_nets $key]} {
      set problem ""
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        set problem "on [plain [$net getName]], which no cell drives"
      } else {
        set source [$driver getInst]
        if {![string match spare_* [plain [$source getName]]] || [[$source getMaster] getName] ne $tie_kind} {
          set problem "on [plain [$net getName]], driven by [plain [$source getName]] ([[$source getMaster] getName])"
        }
      }
      if {$problem eq "" && [llength [$net getBTerms]]} {
        set problem "on [plain [$net getName]], which reaches a port"
      }
      if {$problem eq ""} {
        foreach load [$net getITerms] {
          set load_name [plain [[$load getInst] getName]]
          if {[string match spare_* $load_name] && ![dict exists $taken $load_name]} {
            continue
          }
          if {$change eq ""} {
            set problem "on [plain [$net getName]], shared with $load_name"
            break
          }
          # a change may hold its own logic, taken spares included, low from a spare tie
          dict lappend tie_shared [plain [$net getName]] $load_name/[[$load getMTerm] getName]
        }
      }
      dict set tie_nets $key $problem
    }
    if {[dict get $tie_nets $key] ne ""} {
      lappend tie_problems "$pin is [dict get $tie_nets $key]"
    }
  }
}

# clocks of the spare flops
set clock_problems {}
set flop_total 0
dict for {root members} $spare_flops {
  incr flop_total [llength $members]
  if {$root ni $clocks} {
    foreach flop $members {
      lappend clock_problems "[lindex $flop 2] is clocked from $root"
    }
  }
}

# the mix: each cluster holds the kinds with their counts, a tie and the clk flops, and a site
# with ring_clk flops holds a pair; there are at least FLOW_SPARE_RING_PAIRS pairs
set mix_problems {}
set ring_total [expr {[dict exists $spare_flops ring_clk] ? [llength [dict get $spare_flops ring_clk]] : 0}]
if {$change eq ""} {
  set expected $kinds
  dict set expected $tie_kind 1
  dict set expected "flops on clk" $clk_flops
  dict for {cluster held} $cluster_kinds {
    set wanted $expected
    if {[dict exists $held "flops on ring_clk"]} {
      dict set wanted "flops on ring_clk" 2
    }
    set wrong {}
    foreach kind [lsort -unique [concat [dict keys $wanted] [dict keys $held]]] {
      set count [expr {[dict exists $held $kind] ? [dict get $held $kind] : 0}]
      set want [expr {[dict exists $wanted $kind] ? [dict get $wanted $kind] : 0}]
      if {$count != $want} {
        lappend wrong "$kind $count of $want"
      }
    }
    if {[llength $wrong]} {
      lappend mix_problems "[expr {$cluster eq "" ? "no cluster" : "spare_$cluster"}]: [join $wrong {, }]"
    }
  }
  if {$ring_total < 2 * $ring_pairs} {
    lappend mix_problems "[counted $ring_total {ring_clk spare flop}], under $ring_pairs pairs"
  }
}

# dont_touch; on a placed database (SPARES_PLACED=1) the flops are exempt, since they are marked
# only once the clock tree is built
set placed [expr {[info exists ::env(SPARES_PLACED)] && $::env(SPARES_PLACED)}]
set loose {}
foreach inst $spares {
  if {$placed && [[$inst getMaster] isSequential]} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    lappend loose [plain [$inst getName]]
  }
}

# distances: each gate kind and the clk flops from every other standard cell, the ring_clk flops
# from every ring_clk register
set rows {}
set missing {}
set unclocked {}
set over {}
dict for {kind count} $kinds {
  lappend rows [list $kind $bound $served [expr {[dict exists $spare_gates $kind] ? [dict get $spare_gates $kind] : {}}]]
}
lappend rows [list "flops on clk" $bound $served [expr {[dict exists $spare_flops clk] ? [dict get $spare_flops clk] : {}}]]
lappend rows [list "flops on ring_clk" $ring_bound $registers \
  [expr {[dict exists $spare_flops ring_clk] ? [dict get $spare_flops ring_clk] : {}}]]
set distances {}
set start [clock milliseconds]
foreach row $rows {
  lassign $row kind limit points near
  if {![llength $near]} {
    lappend distances [list $kind [llength $near] [expr {[llength $points] / 3}] "" $limit "" ""]
    if {[regexp {^flops on (.*)$} $kind -> clock]} {
      lappend unclocked $clock
    } else {
      lappend missing $kind
    }
    continue
  }
  if {![llength $points]} {
    lappend distances [list $kind [llength $near] 0 0.0 $limit "" ""]
    continue
  }
  lassign [farthest $points $near] worst point spare
  set worst [microns $worst]
  lappend distances [list $kind [llength $near] [expr {[llength $points] / 3}] $worst $limit $point $spare]
  if {$worst > $limit} {
    lappend over [list $worst [format "%s %.1f um from %s (bound %s)" $kind $worst $point $limit]]
  }
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {![dict exists $by_master $flop_kind]} {
  lappend missing $flop_kind
}
if {![dict exists $by_master $tie_kind]} {
  lappend missing $tie_kind
}

# what the change used up, and the base's bounds that no longer hold
set used_up {}
set exceeded {}
if {$change ne ""} {
  foreach row $distances {
    lassign $row kind count points worst limit
    if {$worst eq ""} {
      lappend used_up $kind
      lappend exceeded [list inf "$kind (bound $limit, none left)"]
    } elseif {$worst > $limit} {
      lappend exceeded [list $worst [format "%s %.1f um (bound %s)" $kind $worst $limit]]
    }
  }
  if {![dict exists $by_master $tie_kind]} {
    lappend used_up $tie_kind
  }
  set exceeded [lmap entry [lsort -real -decreasing -index 0 $exceeded] {lindex $entry 1}]
}

# report
set report [open $out/spares.rpt w]
puts $report "$level, [file normalize $stage]"
if {$change ne ""} {
  puts $report "Change: [file normalize $change], [counted [dict size $taken] spare] taken"
}
puts $report ""
if {$change eq ""} {
  puts $report "Standard cells: $cells, spares $spare_count ([format %.2f $share]%, at least $share_least%),\
    spare area [format %.1f $spare_area] um2"
} else {
  puts $report "Standard cells: $cells, spares left $spare_count ([format %.2f $share]%, at least $share_least%),\
    spare area left [format %.1f $spare_area] um2"
}
puts $report "Not counted as standard cells:"
dict for {type count} $excluded {
  puts $report "  [format %-16s $type] [format %7d $count]  [join [lsort [dict keys [dict get $excluded_masters $type]]] {, }]"
}
if {[llength $unplaced]} {
  puts $report "Not placed: [llength $unplaced] ([join [lrange $unplaced 0 9] {, }])"
}
puts $report ""
puts $report "Spares by master, in [dict size $clusters] clusters"
if {$change eq ""} {
  puts $report [format "  %-26s %6s  %s" master count role]
} else {
  puts $report [format "  %-26s %6s %6s  %s" master left taken role]
}
foreach master [lsort -unique [concat [dict keys $by_master] [dict keys $taken_masters]]] {
  set role other
  if {$master eq $tie_kind} {
    set role tie
  } elseif {$master eq $flop_kind} {
    set role flop
  } elseif {[dict exists $kinds $master]} {
    set role "gate, [dict get $kinds $master] a cluster"
  }
  set left [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : 0}]
  if {$change eq ""} {
    puts $report [format "  %-26s %6d  %s" $master $left $role]
  } else {
    set took [expr {[dict exists $taken_masters $master] ? [dict get $taken_masters $master] : 0}]
    puts $report [format "  %-26s %6d %6d  %s%s" $master $left $took $role [expr {$left ? "" : ", used up"}]]
  }
}
if {$change eq ""} {
  puts $report "Mix: [dict size $cluster_kinds] clusters, [counted [llength $mix_problems] problem];\
    ring_clk flops $ring_total (at least $ring_pairs pairs)"
  foreach problem $mix_problems {
    puts $report "  $problem"
  }
}
puts $report ""
puts $report "Spare flops by clock"
if {$change ne ""} {
  puts $report [format "  %-26s %6s %6s" clock left taken]
}
foreach clock [lsort -unique [concat $clocks [dict keys $spare_flops] [dict keys $taken_clocks]]] {
  set left [expr {[dict exists $spare_flops $clock] ? [llength [dict get $spare_flops $clock]] : 0}]
  if {$change eq ""} {
    puts $report [format "  %-26s %6d" $clock $left]
  } else {
    puts $report [format "  %-26s %6d %6d" $clock $left \
      [expr {[dict exists $taken_clocks $clock] ? [dict get $taken_clocks $clock] : 0}]]
  }
}
puts $report ""
if {$change eq ""} {
  puts $report "Largest distance to the nearest spare of each kind, Manhattan between cell centres\
    ([format %.1f $seconds] s)"
  puts $report [format "  %-30s %6s %7s %9s %7s  %s" kind spares served "um" bound "farthest cell, nearest spare"]
} else {
  puts $report "Largest distance to the nearest remaining spare of each kind, the next change's budget,\
    Manhattan between cell centres ([format %.1f $seconds] s)"
  puts $report [format "  %-30s %6s %7s %9s %7s  %s" kind left served "um" bound "farthest cell, nearest spare"]
}
foreach row $distances {
  lassign $row kind count points worst limit point spare
  if {$worst eq ""} {
    puts $report [format "  %-30s %6d %7d %9s %7s  %s" $kind $count $points - $limit \
      [expr {$change eq "" ? "no spare" : "none left"}]]
  } else {
    puts $report [format "  %-30s %6d %7d %9.2f %7s  %s%s" $kind $count $points $worst $limit \
      [expr {$point eq "" ? "no cell to serve" : "$point, $spare"}] [expr {$worst > $limit ? "  OVER" : ""}]]
  }
}
if {$change ne ""} {
  puts $report "Used up by the change: [expr {[llength $used_up] ? [join $used_up {, }] : "none"}]"
  puts $report "Base bounds now exceeded: [expr {[llength $exceeded] ? [join $exceeded {, }] : "none"}]"
}
puts $report ""
if {$change eq ""} {
  puts $report "Tie connections: $inputs spare inputs, [llength $tie_problems] not tied to a spare tie alone"
} else {
  puts $report "Tie connections: $inputs inputs of the remaining spares, [llength $tie_problems] not tied to a spare tie"
}
foreach problem $tie_problems {
  puts $report "  $problem"
}
if {[dict size $tie_shared]} {
  puts $report "Spare ties that also hold other cells low:"
  dict for {net loads} $tie_shared {
    puts $report "  $net: [join $loads {, }]"
  }
}
set remaining [expr {$change eq "" ? "" : "remaining "}]
puts $report "Clock connections: $flop_total ${remaining}spare flops, [llength $clock_problems] not clocked from\
  [join $clocks { or }]"
foreach problem $clock_problems {
  puts $report "  $problem"
}
puts $report "dont_touch: $spare_count ${remaining}spares, [llength $loose] without it"
foreach inst $loose {
  puts $report "  $inst"
}
if {$change ne ""} {
  puts $report ""
  puts $report "Taken by the change"
  puts $report [format "  %-24s %-20s %-26s %-10s %s" role instance master clock function]
  dict for {inst_name entry} $taken {
    lassign $entry role master_name function
    set root [expr {[dict exists $found $inst_name] ? [lindex [dict get $found $inst_name] 1] : ""}]
    puts $report [format "  %-24s %-20s %-26s %-10s %s" $role $inst_name $master_name \
      [expr {$root eq "" ? "-" : $root}] $function]
  }
  foreach problem $change_problems {
    puts $report "  $problem"
  }
}
close $report

# result
set failures {}
if {$change eq "" && [llength $missing]} {
  lappend failures "no spare of [join $missing {, }]"
}
if {$change eq "" && [llength $unclocked]} {
  lappend failures "no spare flop on [join $unclocked { or }]"
}
if {[llength $unplaced]} {
  lappend failures "[counted [llength $unplaced] cell] not placed"
}
if {$change eq "" && [llength $over]} {
  set over [lsort -real -decreasing -index 0 $over]
  lappend failures "[counted [llength $over] kind] over the bound, [join [lmap entry [lrange $over 0 2] {lindex $entry 1}] {, }]"
}
if {[llength $mix_problems]} {
  lappend failures "[counted [llength $mix_problems] {mix problem}], first [lindex $mix_problems 0]"
}
if {[llength $change_problems]} {
  lappend failures "[counted [llength $change_problems] {taken spare}] not as listed, first [lindex $change_problems 0]"
}
if {[llength $tie_problems]} {
  lappend failures "[counted [llength $tie_problems] {untied spare input}], first [lindex $tie_problems 0]"
}
if {[llength $clock_problems]} {
  lappend failures "[counted [llength $clock_problems] {spare flop}] off clk and ring_clk, first [lindex $clock_problems 0]"
}
if {[llength $loose]} {
  lappend failures "[counted [llength $loose] spare] without dont_touch, first [lindex $loose 0]"
}
if {$share < $share_least} {
  lappend failures [format "share %.2f%% under %s%%" $share $share_least]
}

set gate_worst ""
set figures {}
foreach row $distances {
  lassign $row kind count points worst limit
  if {$worst eq ""} {
    if {$change ne "" && ![dict exists $kinds $kind]} {
      lappend figures [format "%s flops 0 (bound %s)" [lindex $kind end] $limit]
    }
    continue
  }
  if {[dict exists $kinds $kind]} {
    if {$gate_worst eq "" || $worst > [lindex $gate_worst 0]} {
      set gate_worst [list $worst $kind]
    }
  } else {
    lappend figures [format "%s flops %d, %.1f um (bound %s)" [lindex $kind end] $count $worst $limit]
  }
}
if {$gate_worst ne ""} {
  set figures [linsert $figures 0 [format "gates farthest %.1f um (%s, bound %s)" {*}$gate_worst $bound]]
}
if {$change eq ""} {
  set summary [format "%d spares in %d clusters, %.2f%% of %d cells, %.1f um2" $spare_count [dict size $clusters] \
    $share $cells $spare_area]
} else {
  set summary [format "%d spares left after %d taken, %.2f%% of %d cells (at least %s%%)" $spare_count \
    [dict size $taken] $share $cells $share_least]
}
if {[llength $figures]} {
  append summary "; [join $figures {; }]"
}
if {$change ne ""} {
  append summary "; used up: [expr {[llength $used_up] ? [join $used_up {, }] : "none"}]"
  append summary "; bounds exceeded: [expr {[llength $exceeded] ? [join $exceeded {, }] : "none"}]"
}
if {[llength $failures]} {
  set line "FAIL $name: [join $failures {; }]; $summary"
} elseif {$change eq ""} {
  set line "PASS $name: $summary; mix, ties, clocks and dont_touch clean"
} else {
  set line "PASS $name: $summary; ties, clocks and dont_touch clean on the remaining spares"
}
puts $result $line
close $result
puts $line

} message]} {
  give_up "$message ([lindex [split $::errorInfo \n] end])"
}
