# ============================================================================
# tile_views.tcl : Timing view of the routed tile, one corner
# ============================================================================

# One corner a session: with several loaded, the fast view would get the
# slow clock-to-output and hide hold misses at the top. The SDC has no
# driving cells, which the model would count into every arc.
set corner $::env(VIEW_CORNER)

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)

# The clock tree is built, so the arcs carry its insertion delay, and port
# delays count from the registers' mean latency
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name qdec_tile_${corner} -cell_name qdec_tile \
    $::env(VIEW_DIR)/qdec_tile_${corner}.lib
