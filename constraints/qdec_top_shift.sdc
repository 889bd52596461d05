# ============================================================================
# qdec_top_shift.sdc : Top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The clock muxes put scan_clk on the core and fabric trees
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode with every scan flop shifting
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The session is static. It only selects which tile clock gates open, so one
# session times every path; SCAN_SESSION picks another.
set session [expr {[info exists ::env(SCAN_SESSION)] ? $::env(SCAN_SESSION) : 0}]
for {set bit 0} {$bit < 3} {incr bit} {
    set_case_analysis [expr {($session >> $bit) & 1}] [get_ports "scan_session\[$bit\]"]
}

# The functional clocks are stopped in this mode
set_case_analysis 0 [get_ports {core_clk hclk}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set correction_outputs [get_ports {corr_valid corr_data* corr_patch* corr_last}]

set_load 5  [all_outputs]
set_load 10 $correction_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# Functional ports keep their budgets, now against the shift clock. The
# outputs are held low in test mode.
set syndrome_inputs [get_ports {syn_valid syn_data* syn_patch* syn_last}]
set ahb_inputs      [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set ahb_outputs     [get_ports {hrdata* hreadyout hresp}]

set_input_delay  {*}$outside -max 375  $syndrome_inputs
set_input_delay  {*}$outside -min 0    $syndrome_inputs
set_output_delay {*}$outside -max 375  [get_ports syn_ready]
set_output_delay {*}$outside -min 0    [get_ports syn_ready]
set_input_delay  {*}$outside -max 415  [get_ports corr_ready]
set_input_delay  {*}$outside -min 0    [get_ports corr_ready]
set_output_delay {*}$outside -max 415  $correction_outputs
set_output_delay {*}$outside -min 0    $correction_outputs
set_input_delay  {*}$outside -max 1000 $ahb_inputs
set_input_delay  {*}$outside -min 0    $ahb_inputs
set_output_delay {*}$outside -max 1000 $ahb_outputs
set_output_delay {*}$outside -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# In test mode core_rst_n also drives the stretch logic straight from its pin.
# It stays asynchronous to the shift clock, with the same bound as in
# functional mode, and removal has no meaning for it.
set_max_delay 833.333 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
