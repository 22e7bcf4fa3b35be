read_db $::env(PLACED_DB)
write_verilog -remove_cells $::env(PLACED_PHYSICAL) $::env(PLACED_NETLIST)
