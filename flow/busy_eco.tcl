# The mend of STATUS busy as a metal-only change on revision B's routed top (the specification,
# section Node 0 STATUS): a clk register, started, set by the first beat and cleared at the end of
# the drain; two ring_clk registers that synchronize it into node 0; STATUS bit 0 reads the
# synchronized started in place of the synchronized busy; and node 0's pending falls only once
# both read 1. Every new cell is a spare of the spine; nothing is added, moved, resized or removed.
# The launched register (u_ingress.busy_q) and its synchronizer keep refusing a START as before.
set ::eco_prefix busy_
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_eco.tcl]
set ::clock_tree_built 1
read_libraries
read_db $::env(FLOW_ECO_START).odb
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_ROUTING_LAYERS)

set block [ord::get_db_block]
set used {}
set touched {}
set taken {}
set flops {}
set stitched {}
set rewired {}
set earlier [taken_before]
global_route -start_incremental

if {$level ne "pss_top"} {
  error "the mend of STATUS busy changes the top's spine only, not $level"
}

# the pin of a cell whose net carries a register's value (an inverter on its QN, buffers after it)
proc pin_with_value_of {inst pins register} {
  set found {}
  foreach pin $pins {
    if {![catch {expect_value_of [pin_net $inst $pin] $register}]} {
      lappend found $pin
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] of [plain [$inst getName]]/{$pins} carry [plain [$register getName]], not one"
  }
  lindex $found 0
}

# the cell that drives a pin through any repair buffers, which must be of the expected master
proc gate_before {inst pin master} {
  set cell [driver_inst [pin_net $inst $pin]]
  while {[string match BUF* [master_of $cell]]} {
    set cell [driver_inst [pin_net $cell A]]
  }
  if {![string match $master [master_of $cell]]} {
    error "[plain [$inst getName]]/$pin is driven by [master_of $cell], not $master"
  }
  return $cell
}

set busy [find_inst {^u_ingress\.busy_q\$}]
set done [find_inst {^u_egress\.done_q\$}]
set first [find_inst {^u_ingress\.first_q\$}]
set dist [find_inst {^u_rstgen\.clk_dist_q\$}]
set busy_sync [find_inst {^u_ring_spine\.u_busy_sync\.sync_q\[1\]\$}]
set pending [find_inst {^u_ring_spine\.pending_q\$}]
set node_bit0 [find_inst {^u_ring_spine\.node_q\[0\]\$}]

# The launched register's next state, rst_n & (start | busy & !drain_done), is an AO32 whose A
# terms are (rst_n & !start), !drain_done (the end of the drain's QN) and busy.
set cell [gate_before $busy D AO32*]
expect_value_of [pin_net $cell A3] $busy
if {[driver_inst [pin_net $cell A2]] ne $done || [[driver_of [pin_net $cell A2]] getMTerm] eq "NULL"
    || [[[driver_of [pin_net $cell A2]] getMTerm] getName] ne "QN"} {
  error "[plain [$cell getName]]/A2 is not the QN of [plain [$done getName]]"
}
set not_done [pin_net $cell A2]
set gate [gate_before $cell A1 AND2*]
set reset_pin [pin_with_value_of $gate {A B} $dist]
set rst_n [pin_net $gate $reset_pin]

# The first beat: the fan-out's first register of lane 0 takes first_q & beat & rst_n, an AND2 of
# first_q's value and the beat term.
set mid_first [find_inst {^u_fanout\.mid_first_q\[0\]\$}]
set gate [gate_before $mid_first D AND2*]
set first_pin [pin_with_value_of $gate {A B} $first]
set first_beat [pin_net $gate Y]

# started: rst_n & !drain_done & (first beat | started), beside the launched register
set started [take_flop started $busy]
set started_value [take started_value inv [list [pin_net $started QN]]]
set started_hold [take started_hold or2 [list $first_beat $started_value] [centre $started]]
rewire [$started findITerm D] [take started_next and3 [list $rst_n $not_done $started_hold] [centre $started]]

# its synchronizer on ring_clk, beside busy's, each stage fed by an inverter on the QN before it,
# as the synthesized synchronizers are
set sync_first [take_flop started_sync0 $busy_sync]
rewire [$sync_first findITerm D] [take started_sync0_d inv [list [pin_net $started QN]] [centre $sync_first]]
set sync_second [take_flop started_sync1 $busy_sync]
rewire [$sync_second findITerm D] [take started_sync1_d inv [list [pin_net $sync_first QN]] [centre $sync_second]]
set started_sync_low [pin_net $sync_second QN]

# STATUS bit 0: the read term of node 0's bit 0 that carries the synchronized busy takes the
# synchronized started; the same net still reaches the refusal
set busy_sync_low [pin_net $busy_sync QN]
set busy_sync_value {}
foreach iterm [functional_loads $busy_sync_low] {
  set load [$iterm getInst]
  if {[string match INV* [master_of $load]]} {
    lappend busy_sync_value [pin_net $load Y]
  }
}
if {[llength $busy_sync_value] != 1} {
  error "[llength $busy_sync_value] inverters on [plain [$busy_sync getName]]/QN, not one"
}
set busy_sync_value [lindex $busy_sync_value 0]
set read_terms {}
foreach iterm [functional_loads $busy_sync_value] {
  set load [$iterm getInst]
  set output [pin_net $load Y]
  foreach next [functional_loads $output] {
    if {[$next getInst] eq $node_bit0 || [driver_inst [pin_net $node_bit0 D]] eq [$next getInst]} {
      lappend read_terms $iterm
      break
    }
  }
}
if {[llength $read_terms] == 0} {
  error "no read term of node 0's bit 0 on the synchronized busy"
}
set started_sync_value [take started_sync_value inv [list $started_sync_low] [centre [[lindex $read_terms 0] getInst]]]
foreach iterm $read_terms {
  lappend rewired "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] from the synchronized busy to the synchronized started"
  rewire $iterm $started_sync_value
}

# pending holds while !(busy_sync & started_sync): the hold term's AND3 takes the OR of both QNs
set gate [gate_before $pending D OA21*]
set hold [gate_before $gate A2 AND3*]
set hold_pin {}
foreach pin {A B C} {
  if {[pin_net $hold $pin] eq $busy_sync_low} {
    lappend hold_pin $pin
  }
}
if {[llength $hold_pin] != 1} {
  error "[plain [$hold getName]] takes [plain [$busy_sync getName]]/QN [llength $hold_pin] times, not once"
}
set pending_hold [take pending_hold or2 [list $busy_sync_low $started_sync_low] [centre $hold]]
lappend rewired "[plain [$hold getName]]/$hold_pin from the synchronized busy's QN to the OR of both QNs"
rewire [$hold findITerm $hold_pin] $pending_hold

# every register taken from the spares joins a chain of its clock
foreach flop $flops {
  stitch $flop
}

# reroute the changed nets only; cells, fill and the clock tree stay where they are
proc reroute {} {
  foreach net [dict values $::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/busy_route_drc.rpt -verbose 1
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
}
reroute

# Hold at FF on every path through a new cell. An end that misses the margin gets a spare
# buffer in front of it, and the nets are routed again.
proc new_pins {} {
  set pins {}
  foreach entry $::taken {
    set inst [[ord::get_db_block] findInst [lindex $entry 1]]
    set output [expr {[string match SDF* [master_of $inst]] ? "QN" : "Y"}]
    lappend pins [get_pins [lindex $entry 1]/$output]
  }
  return $pins
}

set margin $::env(FLOW_HOLD_MARGIN)
set padded {}
foreach pin [new_pins] {
  foreach path [find_timing_paths -through $pin -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    if {$slack >= $margin || [get_property $end is_port] || [dict exists $padded [get_full_name $end]]} {
      continue
    }
    dict set padded [get_full_name $end] $slack
  }
}
if {[dict size $padded] > 0} {
  global_route -start_incremental
  foreach end [dict keys $padded] {
    regexp {^(.*)/([^/]+)$} $end all name pin
    set end_inst [$block findInst $name]
    set end_iterm [$end_inst findITerm $pin]
    set source_net [$end_iterm getNet]
    set padded_net [take hold[llength $taken] hold [list $source_net] [centre $end_inst]]
    rewire $end_iterm $padded_net
    lappend rewired "hold buffer before $end ([format %.1f [dict get $padded $end]] ps at FF)"
  }
  reroute
}
set antennas [check_antennas -report_file $reports/busy_antennas.rpt]

# the change as made
set record [open $reports/busy_change.txt w]
foreach entry $taken {
  puts $record [join $entry \t]
}
close $record
set report [open $reports/busy_eco.rpt w]
puts $report "spares taken [llength $taken] (flops [llength $flops]), nets rerouted [dict size $touched], antenna violations $antennas"
foreach entry $taken {
  puts $report [format "%-22s %-18s %-22s %s" {*}$entry]
}
foreach entry $stitched {
  puts $report [format "scan: %s before %s, detour %.1f um" {*}$entry]
}
foreach line $rewired {
  puts $report $line
}
close $report
write_taken $earlier

save_stage 6_final
set physical [list $::env(FLOW_TAP_CELL) {*}$::env(FLOW_FILL_CELLS)]
write_verilog -remove_cells $physical $build/6_final.v
write_spef $build/6_final.spef
