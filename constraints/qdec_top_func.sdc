# ============================================================================
# qdec_top_func.sdc : Top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 833.333 [get_ports core_clk]
create_clock -name hclk     -period 2500    [get_ports hclk]

set_clock_uncertainty -setup 25 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk hclk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode off: both clock muxes pass the functional clocks, the shift
# clock is stopped and the session select is not read. The layout flow sets
# FLOW_SCAN_FREE and leaves the test inputs free, so that shift paths get
# hold repair once the shift clock is added after the tree.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_clk]
}
set_case_analysis 0 [get_ports scan_session*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# The correction stream crosses the die to the Pauli-frame unit
set correction_outputs [get_ports {corr_valid corr_data* corr_patch* corr_last}]

set_load 5  [all_outputs]
set_load 10 $correction_outputs

# ----------------------------------------------------------------------------
# Syndrome and correction streams (core_clk)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set syndrome_inputs [get_ports {syn_valid syn_data* syn_patch* syn_last}]

set_input_delay  {*}$core_outside -max 375 $syndrome_inputs
set_input_delay  {*}$core_outside -min 0   $syndrome_inputs
set_output_delay {*}$core_outside -max 375 [get_ports syn_ready]
set_output_delay {*}$core_outside -min 0   [get_ports syn_ready]

set_input_delay  {*}$core_outside -max 415 [get_ports corr_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports corr_ready]
set_output_delay {*}$core_outside -max 415 $correction_outputs
set_output_delay {*}$core_outside -min 0   $correction_outputs

# ----------------------------------------------------------------------------
# AHB-Lite slave (hclk)
# ----------------------------------------------------------------------------

set fabric_outside [at_mean_arrival hclk]

# hresetn is released in step with hclk and is timed like the bus
set ahb_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]

set_input_delay  {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Crossings between hclk and core_clk
# ----------------------------------------------------------------------------

# Configuration and status cross as words in holding registers, behind a
# request and acknowledge through two-stage synchronizers. Each path is bound
# to one core_clk period, so that every bit of a word and its request settle
# within one cycle of the faster clock and a word is never sampled half old.
# Hold between the asynchronous clocks has no meaning.
set_max_delay 833.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Status snapshot and acknowledges back to the fabric side, bound alike
set_max_delay 833.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# core_rst_n asserts asynchronously into the three reset synchronizers, one at
# the spine centre and one at each end. The bound keeps them within one core
# cycle of each other. Removal has no meaning for an asynchronous input.
set_max_delay 833.333 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains are read only in shift, and scan_en at 0 keeps scan_in off every
# flop. The ports still take the 40% share of the period that they have in
# shift, so that each stays bounded.
set_input_delay  {*}$core_outside -max 333 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_in*]
set_output_delay {*}$core_outside -max 333 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out*]
