set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set lane_master $::env(FLAT_LANE)
file mkdir $out
set result [open $out/${mode}_$corner.txt w]

proc give_up {text} {
  puts $::result "FAIL $::mode $::corner: cannot run, $text"
  close $::result
  puts "cannot run: $text"
  exit 1
}

foreach variable {FLAT_LIBS FLAT_LANE_NETLIST FLAT_LANE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC} {
  foreach file $::env($variable) {
    if {![file isfile $file]} {
      give_up "$file is missing"
    }
  }
}

# one corner in this session, the lane's netlist inside the top's
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $lane_master" *] {get_full_name $cell}]]
if {[llength $lanes] != 8} {
  give_up "[llength $lanes] instances of $lane_master"
}

# Parasitics: the top's own nets, then every lane's from the lane's extraction. They are read
# before the constraints so that the port budgets count from the registers' real clock arrivals,
# and the top's again after them, because the port loads that the constraints set are timed
# wrongly until then.
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
report_parasitic_annotation > $out/${mode}_${corner}_annotation.rpt

# slack of the whole design
set figures {}
set failed 0
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  lappend figures [format "%s WNS %.1f TNS %.1f" $check $worst $total]
  if {$worst < 0} {
    incr failed
  }
}

# worst paths across a lane boundary, into and out of the lanes
set boundary {}
foreach lane $lanes {
  set pins {}
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin direction] ne "input" || [get_name $pin] ni {clk ring_clk}} {
      lappend pins $pin
    }
  }
  dict set crossing $lane $pins
  lappend boundary {*}$pins
}
set report $out/${mode}_$corner.rpt
set file [open $report w]
puts $file "flat timing, mode $mode, corner $corner"
puts $file "top netlist $::env(FLAT_TOP_NETLIST), parasitics $::env(FLAT_TOP_SPEF)"
puts $file "lane netlist $::env(FLAT_LANE_NETLIST), parasitics $::env(FLAT_LANE_SPEF) in [join $lanes { }]"
puts $file "constraints $::env(FLAT_SDC)"
puts $file [join $figures \n]
foreach {side check} {max setup min hold} {
  set paths {}
  foreach path [find_timing_paths -through $boundary -path_delay $side -group_path_count 20] {
    lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  set paths [lrange [lsort -real -index 0 $paths] 0 19]
  lappend figures [format "lane boundary %s %s" $check \
    [expr {[llength $paths] ? [format %.1f [lindex $paths 0 0]] : "none"}]]
  puts $file [format "worst %s paths across a lane boundary" $check]
  foreach path $paths {
    puts $file [format "  %8.1f ps  %s -> %s" {*}$path]
  }
}

# worst path across each placement's boundary; a placement with none fails the part
set missing {}
set table [open $out/${mode}_${corner}_placements.txt w]
puts $file "worst path across the boundary of each placement"
foreach lane $lanes {
  set row [list $lane]
  foreach {side check} {max setup min hold} {
    set worst {}
    foreach path [find_timing_paths -through [dict get $crossing $lane] -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    if {![llength $worst]} {
      puts $file [format "  %-8s %-5s none" $lane $check]
      lappend missing "$lane $check"
      lappend row -
      incr failed
      continue
    }
    lassign $worst slack from to
    set way [expr {[string match $lane/* $from] ? "out" : "in"}]
    puts $file [format "  %-8s %-5s %8.1f ps  %-3s %s -> %s" $lane $check $slack $way $from $to]
    lappend row [format %.1f $slack]
    if {$slack < 0} {
      incr failed
    }
  }
  puts $table [join $row " "]
}
close $table
close $file
report_checks -through $boundary -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -through $boundary -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/${mode}_${corner}_hold.rpt

set line "[expr {$failed ? "FAIL" : "PASS"}] $mode $corner: [join $figures {, }] ps"
if {[llength $missing]} {
  append line ", no path across [join $missing {, }]"
}
puts $result $line
close $result
puts $line
