source [file join [file dirname [info script]] common.tcl]
open_stage 3_3_place

set db [ord::get_db]
set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
set tie [$db findMaster TIELOx1_ASAP7_75t_R]
set flop [$db findMaster DFFHQNx1_ASAP7_75t_R]
set gates {
  NAND2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NOR2x1 INVx1 INVx1 AND2x2 OR2x2
  XOR2x1 XNOR2x1 AO22x1 AO22x1 AOI21x1 OAI21x1 MAJx2
}

# one group for each pattern, at the middle of the registers that it names. The gates keep
# dont_touch so that repair leaves them; the flops stay free for the clock tree.
set group 0
foreach pattern $::env(FLOW_SPARE_NEAR) {
  set x 0
  set y 0
  set found 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr found
    }
  }
  if {!$found} {
    error "no register matches $pattern"
  }
  set x [expr {$x / $found}]
  set y [expr {$y / $found}]

  set low [odb::dbNet_create $block spare_${group}_low]
  set source [odb::dbInst_create $block $tie spare_${group}_tie]
  [$source findITerm L] connect $low
  $source setDoNotTouch 1
  set cells [list $source]

  set index 0
  foreach kind $gates {
    set gate [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_R] spare_${group}_gate$index]
    foreach iterm [$gate getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
        $iterm connect $low
      }
    }
    $gate setDoNotTouch 1
    lappend cells $gate
    incr index
  }
  for {set index 0} {$index < 2} {incr index} {
    set spare [odb::dbInst_create $block $flop spare_${group}_flop$index]
    [$spare findITerm D] connect $low
    [$spare findITerm CLK] connect $clock
    lappend cells $spare
  }

  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  puts "spare group $group: [llength $cells] cells at ([microns $x], [microns $y]) beside $found registers"
  incr group
}

global_connect
detailed_placement
check_placement -verbose

save_stage 3_4_spares
write_verilog -remove_cells [list $::env(FLOW_TAP_CELL)] $build/3_4_spares.v
