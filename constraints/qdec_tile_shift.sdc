# ============================================================================
# qdec_tile_shift.sdc : Tile constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The shift clock reaches the tile on its functional clock pin
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop shifts in this mode
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Spine interface
# ----------------------------------------------------------------------------

# Functional ports keep their budgets, now against the shift clock
set registered_inputs [get_ports {rst_n round_flush round_x* round_z*}]
set handshake_inputs  [get_ports {round_valid corr_ready}]

set_input_delay {*}$outside -max 350 $registered_inputs
set_input_delay {*}$outside -min 0   $registered_inputs
set_input_delay {*}$outside -max 300 $handshake_inputs
set_input_delay {*}$outside -min 0   $handshake_inputs

set status_outputs [get_ports {round_ready corr_valid corr_x* corr_z* busy flushing phase_done phase_cycles*}]

set_output_delay {*}$outside -max 500 $status_outputs
set_output_delay {*}$outside -min 0   $status_outputs
