set level $::env(CLOCKS_LEVEL)
set mode $::env(CLOCKS_MODE)
set corner $::env(CLOCKS_CORNER)
set stage $::env(CLOCKS_STAGE)
set out $::env(CLOCKS_OUT)
file mkdir $out
set name ${level}_${mode}_$corner
set result [open $out/$name.txt w]

proc give_up {text} {
  puts $::result "FAIL $::level $::mode $::corner: cannot run, $text"
  close $::result
  puts "cannot run: $text"
  exit 1
}

if {$stage eq ""} {
  give_up "$level has no database with a clock tree yet"
}
if {![regexp {^(4_cts|5_route|6_final)$} [file rootname [file tail $stage]]]} {
  give_up "$stage is no database with a clock tree"
}
foreach file [concat $::env(CLOCKS_LIBS) $::env(CLOCKS_SDC) $stage] {
  if {![file isfile $file]} {
    give_up "$file is missing"
  }
}

foreach lib $::env(CLOCKS_LIBS) {
  read_liberty $lib
}
read_db $stage

# the constraints as sign-off reads them, with every clock-path transition limit noted
set ::clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set options [lsearch -all -inline -glob $args -*]
  set rest [lsearch -all -inline -not -glob $args -*]
  if {"-clock_path" in $options} {
    set clocks [lmap object [concat {*}[lrange $rest 1 end]] {
      expr {[catch {get_name $object} text] ? $object : $text}
    }]
    lappend ::clock_path_limits [list [lindex $rest 0] $clocks]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
foreach sdc $::env(CLOCKS_SDC) {
  read_sdc $sdc
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# routed stages are extracted, the tree stage estimated from its placement
source $::env(CLOCKS_PLATFORM)/setRC.tcl
if {$::env(CLOCKS_SPEF) ne ""} {
  if {![file isfile $::env(CLOCKS_SPEF)]} {
    give_up "$::env(CLOCKS_SPEF) is missing"
  }
  read_spef $::env(CLOCKS_SPEF)
  set parasitics "extracted ($::env(CLOCKS_SPEF))"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

proc plain {name} {
  string map {\\ {}} $name
}

proc limit_of {clock} {
  set limit ""
  foreach entry $::clock_path_limits {
    lassign $entry value clocks
    if {![llength $clocks] || $clock in $clocks} {
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
  return $limit
}

# arrival of the late edge at SS and of the early edge at FF
set arrival [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]
set block [ord::get_db_block]
set report [open $out/$name.rpt w]
puts $report "$level, mode $mode, corner $corner, [file tail $stage], parasitics $parasitics"
set figures {}
set over 0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set port [$block findBTerm [get_name [lindex [get_property [get_clocks $clock] sources] 0]]]

  # the tree: every pin from the port through buffers, inverters and clock gates to the sinks
  set pins {}
  set pending [list [$port getNet]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }

  # sinks: registers, and apart from them macros and hardened blocks
  set registers {}
  set macros {}
  foreach iterm $pins {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [sta::db_to_sta_pin $iterm]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [get_property $pin $arrival] [plain [$inst getName]]/[[$iterm getMTerm] getName]]
    } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [list [get_property $pin $arrival] [plain [$inst getName]]]
    }
  }
  if {![llength $registers]} {
    give_up "no register on $clock"
  }
  set registers [lsort -real -index 0 $registers]
  set times [lmap entry $registers {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set early [lindex $registers 0]
  set late [lindex $registers end]
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  puts $report [format "%s: %d registers, insertion delay %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $clock [llength $registers] [lindex $early 0] [lindex $late 0] $mean $skew]
  puts $report [format "  earliest %s, latest %s" [lindex $early 1] [lindex $late 1]]
  if {[llength $macros]} {
    set macros [lsort -real -index 0 $macros]
    puts $report [format "  %d macro or block clock pins from %.1f to %.1f ps" [llength $macros] \
      [lindex $macros 0 0] [lindex $macros end 0]]
  }
  lappend figures [format "%s insertion %.1f/%.1f/%.1f skew %.1f" $clock [lindex $early 0] $mean [lindex $late 0] $skew]

  # slew at every pin of the tree
  set limit [limit_of $clock]
  set slews {}
  foreach iterm $pins {
    lappend slews [list [get_property [sta::db_to_sta_pin $iterm] slew_max] \
      [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set worst [lindex $slews 0]
  set failing [lmap entry $slews {expr {$limit ne "" && [lindex $entry 0] > $limit ? $entry : [continue]}}]
  incr over [llength $failing]
  puts $report [format "  slew at %d tree pins, worst %.1f ps at %s, limit %s" [llength $slews] \
    {*}$worst [expr {$limit eq "" ? "none set in the constraints" : "$limit ps"}]]
  foreach entry [lrange $failing 0 19] {
    puts $report [format "    over: %.1f ps at %s" {*}$entry]
  }
  lappend figures [format "slew %.1f%s" [lindex $worst 0] [expr {$limit eq "" ? "" : " (limit $limit, [llength $failing] over)"}]]
}
close $report

set verdict [expr {$over ? "FAIL" : "PASS"}]
puts $result "$verdict $level $mode $corner: [join $figures {, }] ps"
close $result
puts "$verdict $level $mode $corner: [join $figures {, }] ps"
