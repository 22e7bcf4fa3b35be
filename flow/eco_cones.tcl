# Names are compared without the backslashes that the database puts before brackets, and
# registers without the cell suffix ($_DFF_P_, $_DFFE_PP_), which synthesis picks anew.
proc plain_name {name} {
  string map {\\ {}} $name
}

proc register_name {name} {
  regsub {\$_[A-Z0-9_]+_$} [plain_name $name] {}
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "the netlist uses $name, which the database's libraries lack"
  }
  return $master
}

# signal pin names of a master, of one direction or all, sorted
proc signal_pins {master {direction ""}} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && ($direction eq "" || [$mterm getIoType] eq $direction)} {
      lappend pins [$mterm getName]
    }
  }
  lsort $pins
}

proc is_start_master {master} {
  expr {[$master isSequential] || [$master isBlock]}
}

# cells of a flat netlist as a dict name -> {master pins}, pins as a dict pin -> net
proc read_netlist {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set cells {}
  foreach statement [split $text ";"] {
    if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name body]} {
      continue
    }
    if {$master in {module input output inout wire assign}} {
      continue
    }
    set pins {}
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)} $body] {
      dict set pins $pin [string trimleft $net \\]
    }
    dict set cells [string trimleft $name \\] [list $master $pins]
  }
  return $cells
}

# directions of a master's signal pins, cached
proc pin_direction {master_name pin} {
  global eco_directions
  if {![info exists eco_directions($master_name,$pin)]} {
    set mterm [[eco_master $master_name] findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    set eco_directions($master_name,$pin) [$mterm getIoType]
  }
  return $eco_directions($master_name,$pin)
}

# drivers and loads of every net of the netlist
proc index_netlist {cells} {
  set drivers {}
  set loads {}
  dict for {name cell} $cells {
    lassign $cell master pins
    dict for {pin net} $pins {
      if {[pin_direction $master $pin] eq "OUTPUT"} {
        dict set drivers $net [list $name $pin]
      } else {
        dict lappend loads $net [list $name $pin]
      }
    }
  }
  list $drivers $loads
}

proc is_start_cell {cells name} {
  is_start_master [eco_master [lindex [dict get $cells $name] 0]]
}

# Input pins of start cells that logic from the source registers reaches, other than the
# sources' own pins, as {cell pin} pairs. A source is named by register or by bus.
proc changed_endpoints {cells drivers loads sources} {
  set front {}
  set source_cells {}
  dict for {name cell} $cells {
    set register [register_name $name]
    if {$register in $sources || [regsub {\[[0-9]+\]$} $register {}] in $sources} {
      lappend source_cells $name
      dict for {pin net} [lindex $cell 1] {
        if {[pin_direction [lindex $cell 0] $pin] eq "OUTPUT"} {
          lappend front $net
        }
      }
    }
  }
  if {[llength $source_cells] == 0} {
    error "no register of the netlist is named $sources"
  }

  set seen {}
  set endpoints {}
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen $net] || ![dict exists $loads $net]} {
      continue
    }
    dict set seen $net 1
    foreach load [dict get $loads $net] {
      lassign $load name pin
      if {[is_start_cell $cells $name]} {
        if {$name ni $source_cells} {
          dict set endpoints [list $name $pin] 1
        }
        continue
      }
      dict for {other net_out} [lindex [dict get $cells $name] 1] {
        if {[pin_direction [lindex [dict get $cells $name] 0] $other] eq "OUTPUT"} {
          lappend front $net_out
        }
      }
    }
  }
  lsort [dict keys $endpoints]
}

# The logic cells behind the given nets, back to start cells and ports, in an order in which a
# cell's drivers come before it.
proc cone_cells {cells drivers nets} {
  set order {}
  set state {}
  foreach net $nets {
    set stack [list [list $net 0]]
    while {[llength $stack]} {
      lassign [lindex $stack end] net expanded
      set stack [lrange $stack 0 end-1]
      if {![dict exists $drivers $net]} {
        continue
      }
      set name [lindex [dict get $drivers $net] 0]
      if {[is_start_cell $cells $name]} {
        continue
      }
      if {$expanded} {
        if {[dict get $state $name] ne "done"} {
          dict set state $name done
          lappend order $name
        }
        continue
      }
      if {[dict exists $state $name]} {
        continue
      }
      dict set state $name open
      lappend stack [list $net 1]
      lassign [dict get $cells $name] master pins
      dict for {pin input} $pins {
        if {[pin_direction $master $pin] ne "OUTPUT"} {
          lappend stack [list $input 0]
        }
      }
    }
  }
  return $order
}

# database cells by plain name and registers by register name
proc index_database {block} {
  global eco_by_name eco_by_register
  array unset eco_by_name
  array unset eco_by_register
  foreach inst [$block getInsts] {
    set eco_by_name([plain_name [$inst getName]]) $inst
    if {[is_start_master [$inst getMaster]]} {
      lappend eco_by_register([register_name [$inst getName]]) $inst
    }
  }
}

proc database_cell {name} {
  global eco_by_name eco_by_register
  if {[info exists eco_by_name($name)]} {
    return $eco_by_name($name)
  }
  set register [register_name $name]
  if {![info exists eco_by_register($register)]} {
    error "$name of the new netlist has no cell in the database"
  }
  if {[llength $eco_by_register($register)] != 1} {
    error "$name of the new netlist matches several cells of the database"
  }
  lindex $eco_by_register($register) 0
}

proc touch {net} {
  global eco_touched
  if {$net ne "NULL"} {
    set eco_touched([$net getName]) 1
  }
}

proc new_name {kind} {
  global eco_serial
  set block [ord::get_db_block]
  while 1 {
    set name eco_${kind}[incr eco_serial($kind)]
    if {($kind eq "cell" && [$block findInst $name] eq "NULL") || ($kind eq "net" && [$block findNet $name] eq "NULL")} {
      return $name
    }
  }
}

# the database net of a net of the new netlist that a start cell or a port drives
proc start_net {drivers net} {
  set block [ord::get_db_block]
  if {![dict exists $drivers $net]} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      error "net $net of the new netlist has no driver and is no port"
    }
    return [$bterm getNet]
  }
  lassign [dict get $drivers $net] name pin
  set iterm [[database_cell $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin in the database"
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block [new_name net]]
  }
  touch [$iterm getNet]
  return [$iterm getNet]
}

# Dead logic behind the given nets: cells whose outputs drive nothing any more are removed,
# then their inputs' drivers in turn. Start cells, clock cells and dont_touch cells stay. Nets go
# by name, since a removed net's handle must not be used again.
proc sweep_dead {names} {
  set block [ord::get_db_block]
  set removed {}
  while {[llength $names]} {
    set net [$block findNet [lindex $names end]]
    set names [lrange $names 0 end-1]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    set used 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } else {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {[is_start_master [$inst getMaster]] || [$inst isDoNotTouch]} {
      continue
    }

    # every output of the cell must be dead, and no pin on a clock
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $other eq "NULL"} {
        continue
      }
      if {[$other getSigType] eq "CLOCK"} {
        set live 1
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        if {[llength [$other getBTerms]]} {
          set live 1
        }
        foreach load [$other getITerms] {
          if {[$load getIoType] ne "OUTPUT"} {
            set live 1
          }
        }
      } else {
        lappend inputs [$other getName]
      }
    }
    if {$live} {
      continue
    }

    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend outputs [[$iterm getNet] getName]
      }
    }
    foreach input $inputs {
      touch [$block findNet $input]
    }
    odb::dbInst_destroy $inst
    foreach name [concat $outputs $inputs] {
      set other [$block findNet $name]
      if {$other ne "NULL" && [llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        odb::dbNet_destroy $other
      }
    }
    lappend names {*}$inputs
  }
  return $removed
}

proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# function and drive from the kit's cell names (NAND2x1p5_ASAP7_75t_R: NAND2, 1.5)
proc cell_function {master} {
  regsub {x[0-9]*(p[0-9]+)?f?_ASAP7_75t_[A-Z]+$} $master {}
}

proc cell_drive {master} {
  if {![regexp {x([0-9]*)(?:p([0-9]+))?f?_ASAP7_75t_[A-Z]+$} $master -> whole part]} {
    return 0
  }
  expr {double([expr {$whole eq "" ? 0 : $whole}]) + ($part eq "" ? 0.0 : double("0.$part"))}
}

# Places of the copied cells: each at the mean of its nets' centres, a net's centre being the
# mean of its fixed pins and its other copied cells, in rounds from the fixed pins' mean.
proc estimate_places {cone cells needed fixed members} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  dict for {net points} $fixed {
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
  }
  set places {}
  set nets {}
  foreach name $cone {
    dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lassign [dict get $cells $name] master pins
    dict set nets $name [lsort -unique [lmap net [dict values $pins] {
      if {![dict exists $needed $net]} { continue }
      set net
    }]]
  }
  for {set round 0} {$round < 40} {incr round} {
    set next {}
    foreach name $cone {
      set cell_x 0.0
      set cell_y 0.0
      set weight 0
      foreach net [dict get $nets $name] {
        set points [expr {[dict exists $fixed $net] ? [dict get $fixed $net] : {}}]
        if {[dict exists $members $net]} {
          foreach other [dict get $members $net] {
            if {$other ne $name} {
              lappend points [dict get $places $other]
            }
          }
        }
        if {[llength $points] == 0} {
          continue
        }
        set net_x 0.0
        set net_y 0.0
        foreach point $points {
          set net_x [expr {$net_x + [lindex $point 0]}]
          set net_y [expr {$net_y + [lindex $point 1]}]
        }
        set cell_x [expr {$cell_x + $net_x / [llength $points]}]
        set cell_y [expr {$cell_y + $net_y / [llength $points]}]
        incr weight
      }
      if {$weight} {
        dict set next $name [list [expr {$cell_x / $weight}] [expr {$cell_y / $weight}]]
      } else {
        dict set next $name [dict get $places $name]
      }
    }
    set places $next
  }
  dict map {name place} $places {
    lmap value $place {expr {round($value)}}
  }
}

# The cells that the frozen lane has (names in the dict) are locked while new ones are placed or
# repaired, so that nothing but the new cells moves. Returns their statuses to put back.
proc lock_frozen {block frozen} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $statuses
}

proc unlock_frozen {block statuses} {
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}

# dont_touch on every object not named in free; returns the names that it set
proc hold_objects {objects free} {
  set held {}
  foreach object $objects {
    if {![dict exists $free [$object getName]] && ![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held [$object getName]
    }
  }
  return $held
}
