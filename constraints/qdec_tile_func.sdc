# ============================================================================
# qdec_tile_func.sdc : Tile constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 833.333 [get_ports clk]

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

# Scan enable held off in this mode. The layout flow sets FLOW_SCAN_FREE and
# leaves it free instead, so that shift paths through the scan muxes get
# hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Spine interface
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set registered_inputs [get_ports {rst_n round_flush round_x* round_z*}]
set handshake_inputs  [get_ports {round_valid corr_ready}]

set_input_delay {*}$outside -max 350 $registered_inputs
set_input_delay {*}$outside -min 0   $registered_inputs
set_input_delay {*}$outside -max 300 $handshake_inputs
set_input_delay {*}$outside -min 0   $handshake_inputs

set status_outputs [get_ports {round_ready corr_valid corr_x* corr_z* busy flushing phase_done phase_cycles*}]

set_output_delay {*}$outside -max 500 $status_outputs
set_output_delay {*}$outside -min 0   $status_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains are read only in shift, and scan_en at 0 keeps scan_in off every
# flop. The ports still take the spine budgets, so that each stays bounded.
set_input_delay  {*}$outside -max 350 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
