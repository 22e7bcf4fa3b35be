# Procedures of a metal-only change: every new cell is a spare, every new connection a wire.
# The spares are found by FLOW_SPARE_PATTERN; their inputs sit on their cluster's tie net. New nets
# are named with the change's prefix, ::eco_prefix (b1_ unless the change sets another).
if {![info exists ::eco_prefix]} {
  set ::eco_prefix b1_
}

proc plain {name} {
  string map {\\ {}} $name
}

proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, not one"
  }
  lindex $found 0
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[plain [$inst getName]]/$pin has no net"
  }
  $iterm getNet
}

proc driver_inst {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "net [$net getName] has no driving cell"
  }
  $driver getInst
}

proc master_of {inst} {
  [$inst getMaster] getName
}

# the cell that drives a pin, which must be of the expected master
proc cell_before {inst pin master} {
  set cell [driver_inst [pin_net $inst $pin]]
  if {![string match $master [master_of $cell]]} {
    error "[plain [$inst getName]]/$pin is driven by [master_of $cell], not $master"
  }
  return $cell
}

# a net must carry a register's value: an inverter on its QN, with buffers after it
proc expect_value_of {net register} {
  set cell [driver_inst $net]
  while {[string match BUF* [master_of $cell]]} {
    set cell [driver_inst [pin_net $cell A]]
  }
  if {![string match INV* [master_of $cell]] || [driver_inst [pin_net $cell A]] ne $register} {
    error "net [$net getName] is not the value of [plain [$register getName]]"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the mean place of a list of cells, and of the drivers of a list of nets
proc mean_place {items} {
  set x 0
  set y 0
  set count 0
  foreach item $items {
    set cells [list $item]
    if {[string match *dbNet $item]} {
      set driver [driver_of $item]
      set cells [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
    }
    foreach cell $cells {
      lassign [centre $cell] cell_x cell_y
      incr x $cell_x
      incr y $cell_y
      incr count
    }
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# A spare pin is moved off its tie net onto another. The tool refuses to disconnect a pin of a
# dont_touch cell, so the mark is lifted around the change and kept after it.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  foreach changed [list $old $net] {
    if {$changed ne "NULL"} {
      dict set ::touched [$changed getName] $changed
    }
  }
}

# the ways a function can be taken from the spare kinds, best first; a pin left out stays tied low
set ::spare_forms {
  inv    {INVx1_ASAP7_75t_R {A a} INVx2_ASAP7_75t_R {A a}}
  inv_strong {INVx2_ASAP7_75t_R {A a} INVx1_ASAP7_75t_R {A a}}
  buf    {BUFx4_ASAP7_75t_R {A a} BUFx2_ASAP7_75t_R {A a}}
  hold   {BUFx2_ASAP7_75t_R {A a}}
  relay  {BUFx4_ASAP7_75t_R {A a}}
  ao32   {AO32x1_ASAP7_75t_R {A1 a A2 b A3 c B1 d B2 e}}
  or2    {OR2x2_ASAP7_75t_R {A a B b} AO21x1_ASAP7_75t_R {A1 a A2 a B b} AO22x1_ASAP7_75t_R {A1 a A2 a B1 b B2 b}
          OR3x1_ASAP7_75t_R {A a B b C b} AO221x1_ASAP7_75t_R {A1 a A2 a B1 b B2 b C b}}
  and2   {AND2x2_ASAP7_75t_R {A a B b} AO21x1_ASAP7_75t_R {A1 a A2 b} AO22x1_ASAP7_75t_R {A1 a A2 b}
          AND3x1_ASAP7_75t_R {A a B b C b}}
  or3    {OR3x1_ASAP7_75t_R {A a B b C c} AO221x1_ASAP7_75t_R {A1 a A2 a B1 b B2 b C c}}
  ao22   {AO22x1_ASAP7_75t_R {A1 a A2 b B1 c B2 d}}
  and3   {AND3x1_ASAP7_75t_R {A a B b C c} AO32x1_ASAP7_75t_R {A1 a A2 b A3 c}}
  nand2  {NAND2x1_ASAP7_75t_R {A a B b}}
  aoi21  {AOI21x1_ASAP7_75t_R {A1 a A2 b B c}}
}

# The unused spare nearest a place that can take a function. Each step down the list of forms
# costs 3 um, so that a cell of the plain kind is taken unless the next one is much nearer.
proc nearest_form {function place {clock ""}} {
  lassign $place x y
  set best NULL
  set least Inf
  set penalty 0
  foreach {master pins} [dict get $::spare_forms $function] {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match $::env(FLOW_SPARE_PATTERN) [$inst getName]] || [master_of $inst] ne $master
          || [dict exists $::used [$inst getName]]} {
        continue
      }
      lassign [centre $inst] spare_x spare_y
      set cost [expr {abs($spare_x - $x) + abs($spare_y - $y) + $penalty}]
      if {$cost < $least} {
        set least $cost
        set best [list $inst $pins]
      }
    }
    incr penalty [dbu 3]
  }
  if {$best eq "NULL"} {
    error "no spare left for $function ([join [dict keys [dict get $::spare_forms $function]] {, }])"
  }
  return $best
}

# Takes the nearest spare for a function of the given nets, wires it and returns its output net.
proc take {role function inputs {place ""}} {
  if {$place eq ""} {
    set place [mean_place $inputs]
  }
  lassign [nearest_form $function $place] inst pins
  dict set ::used [$inst getName] $role
  set letters {a b c d e}
  foreach {pin letter} $pins {
    rewire [$inst findITerm $pin] [lindex $inputs [lsearch $letters $letter]]
  }
  set output [odb::dbNet_create [ord::get_db_block] $::eco_prefix$role]
  rewire [$inst findITerm Y] $output
  lappend ::taken [list $role [$inst getName] [master_of $inst] $function]
  return $output
}

# the unused spare flop nearest a register, on that register's clock
proc take_flop {role near} {
  set clock [clock_port [$near findITerm CLK]]
  lassign [centre $near] x y
  set best NULL
  set least Inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(FLOW_SPARE_PATTERN) [$inst getName]] || [master_of $inst] ne $::env(FLOW_SPARE_FLOP)
        || [dict exists $::used [$inst getName]] || [clock_port [$inst findITerm CLK]] ne $clock} {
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
    error "no spare flop on $clock left for $role"
  }
  dict set ::used [$best getName] $role
  set output [odb::dbNet_create [ord::get_db_block] $::eco_prefix${role}_n]
  rewire [$best findITerm QN] $output
  lappend ::taken [list $role [$best getName] [master_of $best] "flop on $clock"]
  lappend ::flops $best
  return $best
}

# the loads of a net, scan inputs aside
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A register taken from the spares joins a scan chain of its own clock: it goes in ahead of the
# chain register for which the detour is shortest, takes that register's scan input and enable,
# and drives its scan input.
proc stitch {flop} {
  set clock [clock_port [$flop findITerm CLK]]
  lassign [centre $flop] x y
  set best NULL
  set least Inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [master_of $inst]] || [dict exists $::used [$inst getName]]
        || [string match $::env(FLOW_SPARE_PATTERN) [$inst getName]]} {
      continue
    }
    set scan_in [[$inst findITerm SI] getNet]
    set driver [driver_of $scan_in]
    if {$driver eq "NULL" || [clock_port [$inst findITerm CLK]] ne $clock} {
      continue
    }
    lassign [centre $inst] next_x next_y
    lassign [centre [$driver getInst]] from_x from_y
    set detour [expr {abs($next_x - $x) + abs($next_y - $y) + abs($from_x - $x) + abs($from_y - $y)
                      - abs($next_x - $from_x) - abs($next_y - $from_y)}]
    if {$detour < $least} {
      set least $detour
      set best $inst
    }
  }
  set scan_in [[$best findITerm SI] getNet]
  rewire [$flop findITerm SI] $scan_in
  rewire [$flop findITerm SE] [[$best findITerm SE] getNet]
  rewire [$best findITerm SI] [[$flop findITerm QN] getNet]
  lappend ::stitched [list [$flop getName] [plain [$best getName]] [microns $least]]
}

# the output net of the spare tie cell nearest a place
proc tie_low_near {place} {
  lassign $place x y
  set best NULL
  set least Inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(FLOW_SPARE_PATTERN) [$inst getName]] || [master_of $inst] ne $::env(FLOW_SPARE_TIE)} {
      continue
    }
    lassign [centre $inst] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$distance < $least} {
      set least $distance
      set best $inst
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  error "no spare tie cell"
}

# Spares that an earlier metal-only change took (the lists of every spare taken that FLOW_ECO_TAKEN
# names) are logic now: they are marked used, so that this change takes none of them, and are
# listed again, with what this change takes, in the level's list of every spare taken.
proc taken_before {} {
  set lines {}
  if {[info exists ::env(FLOW_ECO_TAKEN)]} {
    foreach file $::env(FLOW_ECO_TAKEN) {
      set channel [open $file]
      foreach line [split [string trim [read $channel]] \n] {
        if {$line ne ""} {
          dict set ::used [lindex [split $line \t] 1] earlier
          lappend lines $line
        }
      }
      close $channel
    }
  }
  return $lines
}

proc write_taken {earlier} {
  set record [open $::reports/spares_taken.txt w]
  foreach line $earlier {
    puts $record $line
  }
  foreach entry $::taken {
    puts $record [join $entry \t]
  }
  close $record
}
