# ============================================================================
# tile_pdn.tcl : Tile power grid, M1/M2 rails to M6 supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The M6 straps are the tile's supply pins. The top crosses them with M7 over
# the whole tile, so the tile's own drop is only from M6 down to the rails.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 pairs every 5.4 um leave 2.7 um of rail on either side of a via stack.
# Pin placement keeps clear of them by the same figures.
add_pdn_stripe -grid tile -layer M5 \
    -width $::env(TILE_M5_STRAP_WIDTH) -spacing $::env(TILE_M5_STRAP_SPACING) \
    -pitch $::env(TILE_M5_STRAP_PITCH) -offset $::env(TILE_M5_STRAP_OFFSET)
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
