# A spare flop's clock and a spare gate's input are cut, and dont_touch is cleared on a third
# spare. The report lines that must name them are written to SPARES_PICKED. The layout tool refuses
# to disconnect a pin of a dont_touch cell, so the flag is lifted around the cut. The spares that
# a change took (SPARES_CHANGE, its list) are left alone.
read_db $::env(SPARES_DB)
set taken {}
if {[info exists ::env(SPARES_CHANGE)] && $::env(SPARES_CHANGE) ne ""} {
  set list [open $::env(SPARES_CHANGE)]
  foreach line [split [read $list] \n] {
    dict set taken [lindex [split $line \t] 1] 1
  }
  close $list
}
set picked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || [dict exists $taken [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set output [expr {[$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL"}]
  if {![dict exists $picked flop] && $clock ne "NULL" && $output} {
    dict set picked flop [list $inst $clock "[$inst getName] is clocked from unconnected"]
  } elseif {![dict exists $picked gate] && $clock eq "NULL" && [$inst findITerm A] ne "NULL"} {
    dict set picked gate [list $inst [$inst findITerm A] "[$inst getName]/A is floating"]
  } elseif {![dict exists $picked loose] && [$inst isDoNotTouch]} {
    dict set picked loose $inst
  }
}
set lines [open $::env(SPARES_PICKED) w]
foreach role {flop gate} {
  lassign [dict get $picked $role] inst iterm line
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $kept
  puts $lines "  $line"
}
[dict get $picked loose] setDoNotTouch 0
puts $lines "  [[dict get $picked loose] getName]"
close $lines
write_db $::env(SPARES_BAD_DB)
