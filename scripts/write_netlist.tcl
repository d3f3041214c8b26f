# ============================================================================
# write_netlist.tcl : gate netlist of a stage database
# ============================================================================
# Run in openroad with DB and NETLIST.

read_db $::env(DB)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
