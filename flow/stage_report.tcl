# cells by kind, area, timing and bank clocks of a stage, in reports/NAME.rpt
proc report_stage {name} {
  set block [ord::get_db_block]
  set reports $::reports

  # buffers between the write registers and the bank inputs
  set padding {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(FLOW_BANK_MASTER)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        dict set padding [[$driver getInst] getName] 1
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
  }

  set kinds {}
  set threshold {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set output [$inst findITerm Y]
    if {[string match spare_* [$inst getName]]} {
      set kind spare
    } elseif {$cell eq $::env(FLOW_BANK_MASTER)} {
      set kind bank
    } elseif {$cell eq $::env(FLOW_TAP_CELL)} {
      set kind tap
    } elseif {[regexp {^(FILLER|DECAP)} $cell]} {
      set kind filler
    } elseif {[string match SDF* $cell]} {
      set kind "scan flop"
    } elseif {[string match DFF* $cell]} {
      set kind "other flop"
    } elseif {[string match ICG* $cell]} {
      set kind "clock gate"
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell] && $output ne "NULL" && [$output getNet] ne "NULL"
              && [sta::is_clock [sta::db_to_sta_pin $output]]} {
      set kind "clock buffer"
    } elseif {[dict exists $padding [$inst getName]]} {
      set kind "bank input padding"
    } elseif {[regexp {^(BUF|HB)} $cell] && [port_cell $inst]} {
      set kind "port buffer"
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set kind buffer
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      set kind inverter
    } elseif {[string match TIE* $cell]} {
      set kind tie
    } else {
      set kind logic
    }
    dict incr kinds $kind
    if {$kind ni {bank tap filler}} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[regexp {_ASAP7_75t_(\w+)$} $cell -> vt]} {
        dict incr threshold $vt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }

  set file [open $reports/$name.rpt w]
  puts $file "cells"
  foreach kind {logic "scan flop" "other flop" "clock gate" "clock buffer" buffer "bank input padding" inverter "port buffer" tie spare tap filler bank} {
    puts $file [format "  %-18s %7d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
  }
  set cells [tcl::mathop::+ {*}[dict values $threshold]]
  dict for {vt count} $threshold {
    puts $file [format "  threshold %-7s %7d  %5.1f %%" $vt $count [expr {100.0 * $count / $cells}]]
  }
  puts $file [format "cell area          %9.1f um2 (no taps, fill or banks)" $cell_area]
  puts $file [format "utilization        %9.2f %% (cells, taps and banks over the core)" [expr {100.0 * $used / $core_area}]]

  puts $file "timing"
  foreach {side scene} {max slow min slow min fast} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $file [format "  %-5s at %-4s  worst %8.1f ps  total %10.1f ps" $check $scene \
      [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
  }
  set banks [get_cells -hierarchical -filter "ref_name == $::env(FLOW_BANK_MASTER)"]
  set bank_inputs [get_pins -of_objects $banks -filter "direction == input && name != clk"]
  foreach {side scene} {max slow min fast} {
    set path [lindex [find_timing_paths -to $bank_inputs -path_delay $side -scenes $scene] 0]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $file [format "  bank inputs %-5s at %-4s worst %8.1f ps" $check $scene [get_property $path slack]]
  }
  foreach bank [lsort [lmap cell $banks {get_full_name $cell}]] {
    puts $file [format "  %-22s clock at SS %6.1f ps, at FF %6.1f ps" $bank \
      [get_property [get_pins $bank/clk] arrival_max_rise] [get_property [get_pins $bank/clk] arrival_min_rise]]
  }
  close $file

  report_clock_skew -scenes slow -digits 1 >> $reports/$name.rpt
  report_clock_skew -hold -scenes fast -digits 1 >> $reports/$name.rpt
  report_clock_latency -digits 1 >> $reports/$name.rpt
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $reports/${name}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${name}_limits.rpt

  set summary [open $reports/$name.rpt]
  puts [read $summary]
  close $summary
}

proc port_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}
