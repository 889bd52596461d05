# ============================================================================
# qdec_top_eco_shift.sdc : Shift-mode port budgets for the ECO's repair
# ============================================================================

# Read after the functional and flow shift constraints. Sign-off's shift
# mode times the functional inputs against the shift clock, with no minimum
# delay, and the new stall flag's register reads syn_valid. The released
# flow's shift constraints hold only the scan ports, so the ECO adds the
# functional inputs here, with their budgets as in the shift mode.
source /opt/signoff/sdc.tcl
set eco_shift_outside [at_mean_arrival scan_clk]

set eco_syndrome_inputs [get_ports {syn_valid syn_data* syn_patch* syn_last}]
set eco_ahb_inputs      [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]

set_input_delay {*}$eco_shift_outside -max 375  -add_delay $eco_syndrome_inputs
set_input_delay {*}$eco_shift_outside -min 0    -add_delay $eco_syndrome_inputs
set_input_delay {*}$eco_shift_outside -max 415  -add_delay [get_ports corr_ready]
set_input_delay {*}$eco_shift_outside -min 0    -add_delay [get_ports corr_ready]
set_input_delay {*}$eco_shift_outside -max 1000 -add_delay $eco_ahb_inputs
set_input_delay {*}$eco_shift_outside -min 0    -add_delay $eco_ahb_inputs
