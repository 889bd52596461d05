# ============================================================================
# tile_views.tcl : Timing view of the tile, one corner
# ============================================================================

# One corner a session: with several loaded, the fast view would get the
# slow clock-to-output and hide hold misses at the top. The SDC has no
# driving cells, which the model would count into every arc.
set corner $::env(VIEW_CORNER)

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(VIEW_SDC)
source $::env(LAYOUT_RC)

estimate_parasitics -placement

write_timing_model -library_name qdec_tile_${corner} -cell_name qdec_tile \
    $::env(VIEW_DIR)/qdec_tile_${corner}.lib
