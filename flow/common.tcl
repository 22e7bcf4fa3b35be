set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(FLOW_LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_LIBS_FAST) {
    read_liberty -corner fast $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE)
}

proc open_stage {name} {
  read_libraries
  read_db $::build/$name.odb
  read_constraints
  set_routing_layers -signal $::env(FLOW_ROUTING_LAYERS) -clock $::env(FLOW_ROUTING_LAYERS)
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# port names in west to east order, in groups; a bus line reads name[first:last]
proc read_pin_order {file} {
  set groups {}
  set group {}
  set order [open $file]
  foreach line [split [read $order] \n] {
    set line [string trim $line]
    if {$line eq ""} {
      if {[llength $group]} {
        lappend groups $group
      }
      set group {}
    } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
      set direction [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {1} {incr bit $direction} {
        lappend group "$bus\[$bit\]"
        if {$bit == $last} {
          break
        }
      }
    } else {
      lappend group $line
    }
  }
  close $order
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}
