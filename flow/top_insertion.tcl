# The lanes' own tree latency, from the clock pin's clock_tree_path table of the lane's Liberty
# view at the pin's slew. The views carry it only as that table, so it is read from the file.
proc lane_tree_delay {lib pin type slew} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start $end]
  set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"}]
  if {$start < 0 || ![regexp $pattern $body -> template values]} {
    error "$lib: no $type on pin $pin"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"}]
  regexp $pattern $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# clock arrival at each lane's clock pins plus the lane's own latency to its registers (the
# view's max_clock_tree_path; its min is the banks, clocked ahead on purpose), against the mean
# arrival of the spine's registers of that clock, late at SS and early at FF
proc report_insertion {file} {
  set report [open $file w]
  set lanes [lsort [lmap cell [get_cells -filter "ref_name == $::env(FLOW_LANE_MASTER)"] {get_full_name $cell}]]
  foreach clock {clk ring_clk} {
    foreach {corner side lib} [list SS max $::env(FLOW_LANE_LIB_SLOW) FF min $::env(FLOW_LANE_LIB_FAST)] {
      set total 0.0
      set count 0
      set early 1e9
      set late -1e9
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set ref [get_property [$pin instance] ref_name]
        if {[string match ICG* $ref] || $ref eq $::env(FLOW_LANE_MASTER)} {
          continue
        }
        set arrival [get_property $pin arrival_${side}_rise]
        set total [expr {$total + $arrival}]
        set early [expr {min($early, $arrival)}]
        set late [expr {max($late, $arrival)}]
        incr count
      }
      set mean [expr {$total / $count}]
      puts $report [format "%-8s %s spine registers: mean %6.1f ps, %6.1f to %6.1f ps (%d)" \
        $clock $corner $mean $early $late $count]
      puts $report [format "  %-8s %8s %8s %8s %8s %9s %8s" lane pin slew "own min" "own max" "lane regs" "vs spine"]
      foreach lane $lanes {
        set pin [get_pins $lane/$clock]
        set arrival [get_property $pin arrival_${side}_rise]
        set slew [get_property $pin slew_${side}_rise]
        set own_min [lane_tree_delay $lib $clock min_clock_tree_path $slew]
        set own [lane_tree_delay $lib $clock max_clock_tree_path $slew]
        puts $report [format "  %-8s %8.1f %8.1f %8.1f %8.1f %9.1f %8.1f" $lane $arrival $slew $own_min $own \
          [expr {$arrival + $own}] [expr {$arrival + $own - $mean}]]
      }
    }
  }
  close $report
  set channel [open $file]
  puts [read $channel]
  close $channel
}
