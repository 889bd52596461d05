# ============================================================================
# top_outline.tcl : Block outline from the tile size, channels and spine
# ============================================================================

# Two rows of four tiles about a horizontal spine. The tile size is read from
# its abstract, so the outline follows the tile.
source [file join [file dirname [info script]] top_geometry.tcl]

set ::env(DIE_AREA)  "0 0 $::block_width $::block_height"
set ::env(CORE_AREA) "0 0 $::block_width $::block_height"

utl::report [format "Block outline: %.3f by %.3f um, tile %.3f um, column pitch %.3f um, spine %.3f um" \
    $::block_width $::block_height $::tile_width $::column_pitch $::env(TOP_SPINE)]
