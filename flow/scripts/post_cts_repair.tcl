# ============================================================================
# post_cts_repair.tcl : Port budgets on the built tree, then repair
# ============================================================================

# Port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
foreach constraints $::env(POST_CTS_SDC) {
    source $constraints
}
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# Repair settings of the router's own, where the level has them
if {[info exists ::env(LAYOUT_REPAIR_TCL)]} {
    source $::env(LAYOUT_REPAIR_TCL)
}

# Setup at the slow corner and hold at the fast one, in one pass
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_clock_latency
