# ============================================================================
# tile_lef.tcl : Abstract of the tile for the top level
# ============================================================================

read_db $::env(LAYOUT_DB)

# Occupied layers are blocked whole, so the top routes over the tile on M7
# alone and reaches the tile's pins only at its edge
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
