# ============================================================================
# top_tiles.tcl : Tile placement about the spine
# ============================================================================

# Tile p sits in column p mod 4, west to east. Tiles 0 to 3 form the bottom
# row, placed R0 with their pin edge up; tiles 4 to 7 form the top row,
# placed MX with their pin edge down. Every pin edge then faces the spine.
source [file join [file dirname [info script]] top_geometry.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

for {set p 0} {$p < 8} {incr p} {
    set column [expr {$p % 4}]
    set x      [expr {$column * $::column_pitch}]
    if {$p < 4} {
        place_macro -macro_name u_tile$p -location [list $x 0] -orientation R0
    } else {
        place_macro -macro_name u_tile$p -location [list $x $::spine_high] -orientation MX
    }
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Standard cells live in the spine alone. The channels between tiles are
# narrower than a tap pitch and carry wires only, so their rows go. The
# spine's outermost rows go too: cut back over the tiles, they would
# remain only in the channels, and their rails there end on the tiles'
# blockage, which the router counts as shorts.
set halo    $::env(MACRO_ROWS_HALO_Y)
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set low [expr {double([$box yMin]) / $units}]
    if {$low < $::spine_low + $halo - 0.001 || $low >= $::spine_high - $halo - 0.001} {
        odb::dbRow_destroy $row
        incr removed
    }
}

utl::report "Tiles placed; $removed rows outside the spine removed"
