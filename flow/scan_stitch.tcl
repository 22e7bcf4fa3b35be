source [file join [file dirname [info script]] common.tcl]
open_stage 3_1_place_initial

set block [ord::get_db_block]
set chains $::env(FLOW_SCAN_CHAINS)
set ring_chain $::env(FLOW_SCAN_RING_CHAIN)
set most $::env(FLOW_SCAN_MAX_LENGTH)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# units: a flop, or the stages of one synchronizer in order, so that no chain ends on a first
# stage and no first stage feeds anything but its own second stage
set units {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(.*)sync_q\\?\[(\d+)\\?\](.*)$} $name -> head stage tail]} {
    dict set units sync:$head:$tail $stage $inst
  } else {
    dict set units $name 0 $inst
  }
}

set domains {}
dict for {key stages} $units {
  set flops [lmap stage [lsort -integer [dict keys $stages]] {dict get $stages $stage}]
  set ports [lsort -unique [lmap flop $flops {clock_port [$flop findITerm CLK]}]]
  if {[llength $ports] != 1} {
    error "synchronizer $key spans clocks $ports"
  }
  set clock_net [[[lindex $flops 0] findITerm CLK] getNet]
  set driver [driver_of $clock_net]
  set gate [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
  dict lappend domains [lindex $ports 0] [list {*}[centre [lindex $flops 0]] $flops $gate]
}
if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
  error "expected scan flops on clk and ring_clk, found [dict keys $domains]"
}

proc count {units} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  return $total
}

# split units into parts of equal flop count along x
proc strips {units parts} {
  set total [count $units]
  set result {}
  set strip {}
  set done 0
  foreach unit [lsort -integer -index 0 $units] {
    lappend strip $unit
    incr done [llength [lindex $unit 2]]
    if {$done * $parts >= $total * ([llength $result] + 1) && [llength $result] < $parts - 1} {
      lappend result $strip
      set strip {}
    }
  }
  lappend result $strip
  return $result
}

# up the west half of a strip and down its east half, so a chain starts and ends near the
# south edge where the scan ports are
#
# With FLOW_SCAN_ORDER = gate, the flops behind one clock gate follow each other in that order, the
# gates taken as the path first meets them, so that a shift hop seldom joins two gated branches
# of the tree, whose clocks part high up.
proc serpentine {units} {
  lassign [strips $units 2] west east
  set path [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]
  if {[info exists ::env(FLOW_SCAN_ORDER)] && $::env(FLOW_SCAN_ORDER) eq "gate"} {
    set groups {}
    foreach unit $path {
      dict lappend groups [lindex $unit 3] $unit
    }
    set path [concat {*}[dict values $groups]]
  }
  set flops {}
  foreach unit $path {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

set order {}
set clk_chains [expr {$chains - 1}]
set index 0
foreach strip [strips [dict get $domains clk] $clk_chains] {
  if {$index == $ring_chain} {
    incr index
  }
  dict set order $index [serpentine $strip]
  incr index
}
dict set order $ring_chain [serpentine [dict get $domains ring_clk]]

# remove what drove a net that no longer has a reader, back to the first cell that still has one
proc sweep {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "removed [$inst getName] ([[$inst getMaster] getName]), which only drove a scan output"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend pending {*}$inputs
  }
}

set report [open $reports/3_2_scan_chains.rpt w]
dict for {index flops} [lsort -stride 2 -integer -index 0 $order] {
  if {[llength $flops] > $most} {
    error "chain $index has [llength $flops] flops, more than $most"
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} {
    sweep $old
  }
  set clock [clock_port [[lindex $flops 0] findITerm CLK]]
  puts $report [format "chain %d  %-8s %5d flops  first %s  last %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

save_stage 3_2_scan_stitch
