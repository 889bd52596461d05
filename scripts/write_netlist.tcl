# ============================================================================
# write_netlist.tcl : Write the gate netlist of a layout database
# ============================================================================

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_VERILOG)
