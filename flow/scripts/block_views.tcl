# ============================================================================
# block_views.tcl : Timing view of a routed block, one corner and mode
# ============================================================================

# One corner and one mode a session: with several corners loaded, the fast
# view would get the slow clock-to-output and hide hold misses at the next
# level. The SDC has no driving cells, which the model would count into
# every arc.
set view $::env(VIEW_LIB)

# Cells first, then the views of any hardened blocks inside, of this corner
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)

set cell [[ord::get_db_block] getName]

# The clock tree is built, so the arcs carry its insertion delay. The
# hand-off SDC names the reference pins of its port delays itself.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name [file rootname [file tail $view]] -cell_name $cell $view
