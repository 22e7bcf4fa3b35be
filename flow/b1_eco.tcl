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

if {$level eq "pss_lane"} {

  # CONFIG bit 2 on ring_clk, beside bits 1:0
  set shift_bit [find_inst {^u_regs\.config_shift_q\[1\]\$}]
  set cell [cell_before $shift_bit D AO32*]
  set config_load [pin_net $cell A1]
  set ring_reset [pin_net $cell A2]
  set config_keep [pin_net $cell B2]
  expect_value_of [pin_net $cell A3] [find_inst {^u_regs\.ring_in_q\[1\]\$}]
  expect_value_of [pin_net $cell B1] $shift_bit
  set config_mute [take_flop config_mute $shift_bit]
  set data_bit [take ring_data2 inv [list [pin_net [find_inst {^u_regs\.ring_in_q\[2\]\$} ] QN]]]
  set config_mute_value [take config_mute_value inv [list [pin_net $config_mute QN]]]
  rewire [$config_mute findITerm D] [take config_mute_next ao32 \
    [list $config_load $ring_reset $data_bit $config_mute_value $config_keep]]

  # held copy, loaded with the others when a transfer starts
  set hold_bit [find_inst {^u_regs\.shift_hold_q\[1\]\$}]
  set cell [cell_before $hold_bit D AO32*]
  expect_value_of [pin_net $cell A3] $shift_bit
  expect_value_of [pin_net $cell B1] $hold_bit
  set mute_hold [take_flop mute_hold $hold_bit]
  set mute_hold_value [take mute_hold_value inv [list [pin_net $mute_hold QN]]]
  rewire [$mute_hold findITerm D] [take mute_hold_next ao32 \
    [list [pin_net $cell A1] [pin_net $cell A2] $config_mute_value $mute_hold_value [pin_net $cell B2]]]

  # read-back of bit 2: the CONFIG term of bit 1's read data, with the new bit
  set out_bit1 [find_inst {^u_regs\.ring_out_q\[1\]\$}]
  set read_cell [cell_before [cell_before $out_bit1 D AO21*] B AO33*]
  expect_value_of [pin_net $read_cell B3] $shift_bit
  set read_select [pin_net $read_cell B1]
  set config_address [pin_net $read_cell B2]
  set out_bit2 [find_inst {^u_regs\.ring_out_q\[2\]\$}]
  set frame_bit2 [pin_net $out_bit2 D]
  rewire [$out_bit2 findITerm D] [take read_mute ao32 \
    [list $read_select $config_address $config_mute_value $frame_bit2 $frame_bit2]]

  # VERSION 0x0102: bit 0's VERSION term is tied off, and bit 1 gains it
  set out_bit0 [find_inst {^u_regs\.ring_out_q\[0\]\$}]
  set read_cell [cell_before [cell_before $out_bit0 D AO32*] B1 AO332*]
  expect_value_of [pin_net $read_cell B2] [find_inst {^u_regs\.overrun_q\$}]
  expect_value_of [pin_net $read_cell C2] [find_inst {^u_regs\.config_shift_q\[0\]\$}]
  set version_high [pin_net $read_cell A1]
  set version_low [pin_net $read_cell A2]
  set low [tie_low_near [centre $read_cell]]
  rewire [$read_cell findITerm A1] $low
  lappend rewired "[plain [$read_cell getName]]/A1 to [$low getName], VERSION bit 0 cleared"
  set frame_bit1 [pin_net $out_bit1 D]
  rewire [$out_bit1 findITerm D] [take version_bit1 ao32 \
    [list $read_select $version_high $version_low $frame_bit1 $frame_bit1]]

  # pending copy on clk, taken with part_shift on the synchronized request
  set pending_bit [find_inst {^u_regs\.shift_pend_q\[1\]\$}]
  set cell [cell_before $pending_bit D AO32*]
  expect_value_of [pin_net $cell A3] $hold_bit
  expect_value_of [pin_net $cell B1] $pending_bit
  set mute_pend [take_flop mute_pend $pending_bit]
  set mute_pend_value [take mute_pend_value inv [list [pin_net $mute_pend QN]]]
  rewire [$mute_pend findITerm D] [take mute_pend_next ao32 \
    [list [pin_net $cell A1] [pin_net $cell A2] $mute_hold_value $mute_pend_value [pin_net $cell B2]]]

  # active copy: the search's first sample takes the pending value, as part_shift does
  set active_bit [find_inst {^u_regs\.part_shift_q\[0\]\$}]
  set cell [cell_before $active_bit D AO32*]
  expect_value_of [pin_net $cell A3] [find_inst {^u_regs\.shift_pend_q\[0\]\$}]
  expect_value_of [pin_net $cell B1] $active_bit
  set mute_active [take_flop mute_active $active_bit]
  set mute_active_value [take mute_active_value inv [list [pin_net $mute_active QN]]]
  set mute_next [take mute_next ao32 \
    [list [pin_net $cell A1] [pin_net $cell A2] $mute_pend_value $mute_active_value [pin_net $cell B2]]]
  rewire [$mute_active findITerm D] $mute_next

  # A muted sample enters the delay line as zero. The newest tap holds I+Q and Q-I of the sample,
  # which are zero for a zero sample, so the tap registers' inputs are gated in place of the
  # sample. The mute carries the late reset, and this end of the adders leaves it the most slack.
  # In reset the mute is 0 and the gates pass.
  foreach side {sum diff} {
    set taps {}
    for {set bit 105} {$bit < 112} {incr bit} {
      lappend taps [find_inst "^u_delay\\.${side}_q\\\[$bit\\\]\\\$"]
    }
    set mute_low [take mute_low_$side inv_strong [list $mute_next] [mean_place $taps]]
    foreach tap $taps {
      set bit [regsub {.*\[([0-9]+)\].*} [plain [$tap getName]] {\1}]
      set tap_next [pin_net $tap D]
      rewire [$tap findITerm D] [take ${side}_kept$bit and2 [list $tap_next $mute_low] [centre $tap]]
    }
  }

} else {

  # Offsets of metric 0 are not inserted: each list's insert register also needs a bit of the
  # candidate metric set. The metric is read at the collector's best register, where it is ready
  # earliest, as the AND of its QN outputs (every bit zero) in two halves of nine bits, which the
  # x1 gates form in two levels beside the collector. A buffer there and a four-fold one half way
  # carry each half on to the list, 160 um away, where an AOI21 ends the insert register's input. The gates of the second level are
  # taken first and the two lists take turns, so that the spares nearest the collectors go where
  # the path is longest.
  set bits {}
  set home {}
  foreach list {0 1} {
    set insert [find_inst "^u_peaklist$list\\.insert_q\\\$"]
    set cell [cell_before $insert D NOR2*]
    for {set bit 0} {$bit < 18} {incr bit} {
      dict lappend bits $list [pin_net [find_inst "^u_collect$list\\.best_metric_q\\\[$bit\\\]\\\$"] QN]
    }
    dict set home $list [mean_place [dict get $bits $list]]
  }
  set first_level {}
  set second_level {}
  foreach half {0 1} {
    foreach list {0 1} {
      set output [odb::dbNet_create $block b1_metric${list}_zero$half]
      dict set second_level $list $half $output
      set inputs {}
      foreach group {0 1 2} {
        set first [expr {9 * $half + 3 * $group}]
        set net [odb::dbNet_create $block b1_metric${list}_zero_$first]
        lappend first_level [list $list $first $net]
        lappend inputs $net
      }
      lassign [nearest_form and3 [dict get $home $list]] inst pins
      dict set used [$inst getName] metric${list}_zero$half
      foreach {pin letter} $pins input $inputs {
        rewire [$inst findITerm $pin] $input
      }
      rewire [$inst findITerm Y] $output
      lappend taken [list metric${list}_zero$half [$inst getName] [master_of $inst] and3]
    }
  }
  foreach entry $first_level {
    lassign $entry list first net
    lassign [nearest_form and3 [dict get $home $list]] inst pins
    dict set used [$inst getName] metric${list}_zero_$first
    foreach {pin letter} $pins input [lrange [dict get $bits $list] $first [expr {$first + 2}]] {
      rewire [$inst findITerm $pin] $input
    }
    rewire [$inst findITerm Y] $net
    lappend taken [list metric${list}_zero_$first [$inst getName] [master_of $inst] and3]
  }
  set relays {}
  foreach half {0 1} {
    foreach list {0 1} {
      lassign [dict get $home $list] from_x from_y
      lassign [centre [find_inst "^u_peaklist$list\\.insert_q\\\$"]] to_x to_y
      set place [list [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]]
      set start [take metric${list}_drive$half buf [list [dict get $second_level $list $half]] [list $from_x $from_y]]
      dict lappend relays $list [take metric${list}_relay$half relay [list $start] $place]
    }
  }
  foreach list {0 1} {
    set insert [find_inst "^u_peaklist$list\\.insert_q\\\$"]
    set cell [cell_before $insert D NOR2*]
    set refused [take insert${list}_refused or2 [list [pin_net $cell A] [pin_net $cell B]] [centre $insert]]
    rewire [$insert findITerm D] [take insert${list}_next aoi21 [list {*}[dict get $relays $list] $refused] [centre $insert]]
  }

  # node 0's VERSION 0x0101: bit 0 gains bit 8's VERSION term
  set out_bit8 [find_inst {^u_ring_spine\.node_q\[8\]\$}]
  set read_cell [cell_before $out_bit8 D AO332*]
  expect_value_of [pin_net $read_cell A2] [find_inst {^u_ring_spine\.search_len_q\[8\]\$}]
  expect_value_of [pin_net $read_cell C2] [find_inst {^u_ring_spine\.in_q\[8\]\$}]
  set out_bit0 [find_inst {^u_ring_spine\.node_q\[0\]\$}]
  set frame_bit0 [pin_net $out_bit0 D]
  rewire [$out_bit0 findITerm D] [take version_bit0 ao32 \
    [list [pin_net $read_cell B1] [pin_net $read_cell B2] [pin_net $read_cell B3] $frame_bit0 $frame_bit0]]
}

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
  detailed_route -output_drc $::reports/b1_route_drc.rpt -verbose 1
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
# The hold at FF of the inputs timed against ring_clk (the ring and the ring_clk scan chain's
# input). Timed flat, the ring_clk reference of the port budgets is taken from every register of
# the chip, lanes included, and on B1 it falls 10 to 11 ps earlier than in this view (run r25),
# where those inputs have 6.7 ps and more. Each such input whose hold slack here is under
# FLOW_RING_HOLD_MARGIN gets a spare buffer in front of its register, and the nets are routed
# again.
# Any non-inverting spare gate with its inputs joined serves as the delay, so that the nearest
# spare is taken: a far buffer's wires broke the slew limit. A scan input (SI) takes a buffer, so
# that the chain runs through buffers and inverters alone, and goes first, so that it takes the
# nearest one.
dict set ::spare_forms pad {
  BUFx2_ASAP7_75t_R {A a} AND2x2_ASAP7_75t_R {A a B a} OR2x2_ASAP7_75t_R {A a B a}
  AO21x1_ASAP7_75t_R {A1 a A2 a B a} AO22x1_ASAP7_75t_R {A1 a A2 a B1 a B2 a} AND3x1_ASAP7_75t_R {A a B a C a}
  OR3x1_ASAP7_75t_R {A a B a C a} BUFx4_ASAP7_75t_R {A a}
}
if {[info exists ::env(FLOW_RING_HOLD_MARGIN)]} {
  set ring_margin $::env(FLOW_RING_HOLD_MARGIN)
  set ring_padded {}
  foreach port [get_ports {ring_i[*] scan_in[7]}] {
    foreach path [find_timing_paths -from $port -path_delay min -sort_by_slack -group_path_count 1] {
      set end [get_property $path endpoint]
      set slack [get_property $path slack]
      if {$slack < $ring_margin && ![get_property $end is_port]} {
        dict set ring_padded [get_full_name $end] $slack
      }
    }
  }
  if {[dict size $ring_padded] > 0} {
    global_route -start_incremental
    set ends [lsort [dict keys $ring_padded]]
    set ends [concat [lsearch -all -inline $ends */SI] [lsearch -all -inline -not $ends */SI]]
    foreach end $ends {
      regexp {^(.*)/([^/]+)$} $end all name pin
      set end_inst [$block findInst $name]
      set end_iterm [$end_inst findITerm $pin]
      set form [expr {$pin eq "SI" ? "hold" : "pad"}]
      set padded_net [take ring_hold[llength $taken] $form [list [$end_iterm getNet]] [centre $end_inst]]
      rewire $end_iterm $padded_net
      lappend rewired "ring_clk input hold buffer before $end ([format %.1f [dict get $ring_padded $end]] ps at FF)"
    }
    reroute
  }
}
set antennas [check_antennas -report_file $reports/b1_antennas.rpt]

# the change as made
set record [open $reports/b1_change.txt w]
foreach entry $taken {
  puts $record [join $entry \t]
}
close $record
set report [open $reports/b1_eco.rpt w]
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
