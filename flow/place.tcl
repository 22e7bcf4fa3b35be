source [file join [file dirname [info script]] common.tcl]
set pass $::env(PLACE_PASS)
set density $::env(FLOW_PLACE_DENSITY)

if {$pass eq "initial"} {
  # a placement by wire length alone, from which the scan chains are stitched
  open_stage 2_3_pdn
  global_placement -density $density -random_seed 1
  save_stage 3_1_place_initial

} else {
  open_stage 3_2_scan_stitch

  buffer_ports
  repair_tie_fanout
  global_placement -timing_driven -density $density -random_seed 1

  estimate_parasitics -placement
  repair_design
  detailed_placement
  check_placement -verbose

  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  save_stage 3_3_place
}
