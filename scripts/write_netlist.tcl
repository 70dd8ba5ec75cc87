# Gate netlist of a saved layout, without its physical-only cells

read_db $::env(NETLIST_DB)
write_verilog -remove_cells $::env(NETLIST_REMOVE) $::env(NETLIST_OUT)
