source [file join [file dirname [info script]] common.tcl]

# a routed layout that comes as DEF only, read into a database of its own
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
write_db $build/6_final.odb
