# ============================================================================
# place_report.tcl : Placed timing, routability and the early sign-off DEF
# ============================================================================

foreach library $::env(LAYOUT_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(LAYOUT_RC)

write_def $::env(LAYOUT_DEF)

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Clocks are still ideal here. Derates and uncertainty are the SDC's.
estimate_parasitics -placement

set report $::env(LAYOUT_REPORT)
report_worst_slack -max -digits 1       > $report
report_tns -digits 1                   >> $report
report_worst_slack -min -digits 1      >> $report
report_design_area                     >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# ----------------------------------------------------------------------------
# Routability
# ----------------------------------------------------------------------------

# A trial global route, with the platform's track reserve, gives the
# overflow ahead of the tree. Nothing of it is kept.
set_routing_layers -signal $::env(LAYOUT_LAYERS)
set_global_routing_layer_adjustment $::env(LAYOUT_LAYERS) 0.25
global_route -allow_congestion -verbose -congestion_report_file $::env(LAYOUT_CONGESTION)
