source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] top_insertion.tcl]
open_stage $::env(FLOW_PLACED_STAGE)

# clock wires are estimated on M5, where the tree is routed, not at the platform's average layer
set_wire_rc -clock -layer M5

# The lanes' clock pins are sinks of the tree. Their views give the lane's own latency
# (max_clock_tree_path), which the tree builder counts, so the pins are driven that much ahead of
# the spine's registers and both sides of each lane port are clocked together.
set buffers [lmap size $::env(FLOW_CTS_BUFFERS) {format BUFx%s_ASAP7_75t_L $size}]
clock_tree_synthesis -root_buf [lindex $buffers end] -buf_list $buffers {*}$::env(FLOW_CTS_OPTIONS)

# spare flops were left free for the tree builder, and from here on repair must leave them
if {[info exists ::env(FLOW_SPARE_PATTERN)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(FLOW_SPARE_PATTERN) [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
# Paired clock gates: each follower gate is moved onto the leaf net of its leader, so that the
# registers behind the two, which feed each other with no logic between, share the tree down to
# that leaf. FLOW_CTS_PAIRED_GATES lists leader and follower as parts of the gates' names.
if {[info exists ::env(FLOW_CTS_PAIRED_GATES)]} {
  set block [ord::get_db_block]
  foreach {leader follower} $::env(FLOW_CTS_PAIRED_GATES) {
    set paired 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match ICG* [[$inst getMaster] getName]] || [string first .$follower. $name] < 0} {
        continue
      }
      set lead [$block findInst [string map [list .$follower. .$leader.] $name]]
      if {$lead eq "NULL"} {
        error "no $leader gate beside $name"
      }
      set pin [$inst findITerm CLK]
      set net [[$lead findITerm CLK] getNet]
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
      }
      incr paired
    }
    puts "$paired $follower gates on the leaf nets of their $leader gates"
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_insertion $reports/4_cts_insertion_tree.rpt

# Timing repair on the built tree. The constraints are read again, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(FLOW_HOLD_PAD_SDC)]} {
  source $::env(FLOW_HOLD_PAD_SDC)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN)
set after_setup [llength [$block getInsts]]
# with FLOW_HOLD_MISSED_ONLY, ends that already meet the margin get no padding in hand
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) \
  {*}[expr {[info exists ::env(FLOW_HOLD_MISSED_ONLY)] ? "-hold_missed_only" : ""}]
set after_hold [llength [$block getInsts]]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cells added by setup repair [expr {$after_setup - $before}], by hold repair [expr {$after_hold - $after_setup}]"

report_insertion $reports/4_cts_insertion.rpt
report_stage 4_cts
save_stage 4_cts
