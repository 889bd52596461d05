# ============================================================================
# top_place.tcl : Router placement settings of the block top level
# ============================================================================

# Every port keeps its own buffer. Placement took the buffer off
# syn_patch[0], whose two loads stand beside the pin, and the sign-off
# wants a buffer at each port that switches.
set_opt_config -keep_port_buffers 1
