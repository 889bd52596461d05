# ============================================================================
# qdec_top_handoff_shift.sdc : Session select in the hand-off shift mode
# ============================================================================

# Read after qdec_top_shift.sdc only when the hand-off constraints are
# written. Sign-off times shift in session 0 alone. The hand-off times every
# session in one analysis instead, with the select free, so that a session
# value that the tester drives is never left out of the chip's timing.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

unset_case_analysis [get_ports scan_session*]

# ----------------------------------------------------------------------------
# Session select
# ----------------------------------------------------------------------------

# The select is static while the chains shift. It takes the scan ports'
# budget, so that each tile gate enable stays bounded.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay {*}$outside -max 4000 [get_ports scan_session*]
set_input_delay {*}$outside -min 0    [get_ports scan_session*]
