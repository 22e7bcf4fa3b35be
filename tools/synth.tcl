set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

# standard cells first: the first library sets the units (ps, fF)
foreach lib $::env(FLOW_LIBS_SLOW) {
  if {$lib ni $::env(FLOW_MACRO_LIB)} {
    read_liberty $lib
  }
}
foreach lib $::env(FLOW_MACRO_LIB) {
  read_liberty $lib
}
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
set_dont_use $::env(FLOW_SYNTH_DONT_USE)
flow_source $::env(FLOW_PLATFORM_DIR)/setRC.tcl

# registers as written: the clk copy of part_shift has no reader yet, and equal pipeline
# registers of the port and bank paths must stay apart for layout
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hardened blocks below this level stay instances, timed by their Liberty views
set boxes {}
foreach module $::env(FLOW_SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $::env(FLOW_LEVEL) {*}$boxes {*}$::env(FLOW_RTL)
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

synthesize -stages $build/1_synth_stages
report_results > $reports/1_synth_results.txt
report_cell_usage > $reports/1_synth_cells.txt
report_checks -path_count 5 > $reports/1_synth_paths.txt
write_register_record $build/1_synth_registers.tsv
write_netlist $build/1_synth.v
