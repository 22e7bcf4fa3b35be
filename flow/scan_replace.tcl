source [file join [file dirname [info script]] common.tcl]
open_stage 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop becomes its scan twin of the same drive and threshold voltage. Both have only an
# inverted output, so data paths keep their polarity; scan inputs stay open until stitching.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "no SDFHx${drive}_$suffix for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "replaced $swapped flops by their scan twins"

save_stage 2_2_scan_replace
