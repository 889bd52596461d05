# ============================================================================
# qdec_top_flow_shift.sdc : Shift clock for repair in the layout flow
# ============================================================================

# Read after the functional constraints, once the tree is built, with the
# test inputs left free. In shift both trees carry scan_clk, so registers of
# the fabric tree and the core tree time against each other on one clock,
# where the functional constraints see only an asynchronous crossing.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# scan_mode selects either clock at each clock mux, never both together
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk hclk}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$shift_outside -max 4000 -add_delay [get_ports scan_in*]
set_input_delay  {*}$shift_outside -min 0    -add_delay [get_ports scan_in*]
set_output_delay {*}$shift_outside -max 4000 -add_delay [get_ports scan_out*]
set_output_delay {*}$shift_outside -min 0    -add_delay [get_ports scan_out*]
