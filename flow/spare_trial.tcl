source [file join [file dirname [info script]] common.tcl]
set out $::env(TRIAL_OUT)
file mkdir $out
foreach lib $::env(FLOW_LIBS_FAST) {
  read_liberty $lib
}
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_ROUTING_LAYERS)
read_spef $::env(TRIAL_SPEF)

set block [ord::get_db_block]
set report [open $out/trial.rpt w]

proc plain {name} {
  string map {\\ {}} $name
}

proc find_one {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [plain [$inst getName]]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the unused spare of a master nearest to a cell, optionally only flops of one clock
proc nearest_spare {master near {clock ""}} {
  global used
  lassign [centre $near] x y
  set best NULL
  set least Inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(FLOW_SPARE_PATTERN) [$inst getName]] || [[$inst getMaster] getName] ne $master
        || [dict exists $used [$inst getName]]} {
      continue
    }
    if {$clock ne "" && [clock_port [$inst findITerm CLK]] ne $clock} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $least} {
      set least $distance
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    error "no spare $master [expr {$clock eq "" ? "" : "on $clock "}]left"
  }
  dict set used [$best getName] 1
  return $best
}

# A spare pin is moved off its tie net onto another. The tool refuses to disconnect a pin of a
# dont_touch cell, so the mark is lifted around the change and kept after it.
proc rewire {iterm net} {
  global touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch 1
  foreach changed [list $old $net] {
    if {$changed ne "NULL"} {
      dict set touched [$changed getName] $changed
    }
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "trial_[[$inst getName]]_out"]
      }
      return [$iterm getNet]
    }
  }
}

set used {}
set touched {}
global_route -start_incremental

# a gate and a clk flop: the AND of two registers' outputs, registered on clk
set first [find_one $::env(TRIAL_CLK_FIRST)]
set second [find_one $::env(TRIAL_CLK_SECOND)]
set gate [nearest_spare AND2x2_ASAP7_75t_R $first]
set clk_flop [nearest_spare $::env(FLOW_SPARE_FLOP) $gate clk]
rewire [$gate findITerm A] [output_net $first]
rewire [$gate findITerm B] [output_net $second]
set anded [odb::dbNet_create $block trial_and]
rewire [$gate findITerm Y] $anded
rewire [$clk_flop findITerm D] $anded
puts $report [format "gate      %-22s %s and %s" [$gate getName] [plain [$first getName]] [plain [$second getName]]]
puts $report [format "clk flop  %-22s D from %s" [$clk_flop getName] [$gate getName]]

# a ring_clk flop: a ring register's output registered again on ring_clk
set ring_source [find_one $::env(TRIAL_RING_SOURCE)]
set ring_flop [nearest_spare $::env(FLOW_SPARE_FLOP) $ring_source ring_clk]
rewire [$ring_flop findITerm D] [output_net $ring_source]
puts $report [format "ring flop %-22s D from %s" [$ring_flop getName] [plain [$ring_source getName]]]

# a hold buffer: a spare buffer in front of the data input with the least hold slack at FF
set end_pin {}
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_property $pin instance]
  if {[get_property [get_property $pin liberty_port] name] eq "D"
      && ![string match $::env(FLOW_SPARE_PATTERN) [get_full_name $cell]]} {
    set end_pin $pin
    set end_slack [get_property $path slack]
    break
  }
}
if {$end_pin eq ""} {
  error "no register data input among the 200 worst hold ends"
}
set end_inst [$block findInst [get_full_name [get_property $end_pin instance]]]
set end_iterm [$end_inst findITerm D]
set buffer [nearest_spare BUFx2_ASAP7_75t_R $end_inst]
set source_net [$end_iterm getNet]
rewire [$buffer findITerm A] $source_net
set padded [odb::dbNet_create $block trial_hold]
rewire [$buffer findITerm Y] $padded
$end_iterm disconnect
$end_iterm connect $padded
puts $report [format "hold      %-22s before %s/D (%.1f ps at FF)" [$buffer getName] \
  [plain [$end_inst getName]] $end_slack]

# reroute the changed nets only; cells, fill and the clock tree stay where they are
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $out/antennas.rpt]
puts $report "nets rerouted [dict size $touched], antenna violations $antennas"

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
set slack [get_property [lindex [find_timing_paths -to $end_pin -path_delay min] 0] slack]
puts $report [format "hold at FF after the change, %s/D: %.1f ps" [plain [$end_inst getName]] $slack]
close $report

write_db $out/6_final.odb
write_def $out/6_final.def
set physical [list $::env(FLOW_TAP_CELL) {*}$::env(FLOW_FILL_CELLS)]
write_verilog -remove_cells $physical $out/6_final.v
