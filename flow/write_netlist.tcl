read_db $::env(FLOW_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_NETLIST)
