# ============================================================================
# top_pdn.tcl : Block power grid from bumps to tiles and spine
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump mesh
# ----------------------------------------------------------------------------

# VDD and VSS bumps alternate on a 50 um array on M9, centred on the block.
# The M9 and M8 mesh repeats a VSS and VDD pair every quarter of the bump
# pitch, so a pair is centred on every bump line and the spine's centre
# line has a pair of M8 straps of its own. A pair of 1.6 um straps on the
# bump lines alone left 2.3% of drop on VSS, where the spine's current ran
# 50 um along one M9 strap to its bump. A stripe's offset is its centre
# line, and the first stripe of a pair is VSS.
set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set width      [expr {double([$die dx]) / $units}]
set height     [expr {double([$die dy]) / $units}]
set bump_pitch $::env(TOP_BUMP_PITCH)
set bump_size  $::env(TOP_BUMP_SIZE)
set columns    [expr {int(($width  - $bump_size) / $bump_pitch) + 1}]
set rows       [expr {int(($height - $bump_size) / $bump_pitch) + 1}]
set bump_x0    [expr {($width  - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0    [expr {($height - ($rows    - 1) * $bump_pitch) / 2}]

# The layers' widest wire is 2.0 um
set mesh_width $::env(TOP_MESH_WIDTH)
set mesh_gap   $::env(TOP_MESH_GAP)
set mesh_pitch [expr {$bump_pitch / 4.0}]
set mesh_half  [expr {($mesh_width + $mesh_gap) / 2}]

# Bump list for the drop analysis: net, then three points along the bump's
# own M9 strap under its pad
set bumps [open $::env(REPORTS_DIR)/bumps.txt w]
set reach [expr {$bump_size / 2 - 2.0}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set strap [expr {$net eq "VSS" ? $x - $mesh_half : $x + $mesh_half}]
        foreach along [list -$reach 0 $reach] {
            puts $bumps [format "%s M9 %.3f %.3f" $net $strap [expr {$y + $along}]]
        }
    }
}
close $bumps

define_pdn_grid -name block -voltage_domains CORE -pins M9

add_pdn_stripe -grid block -layer M9 -width $mesh_width -spacing $mesh_gap \
    -pitch $mesh_pitch -offset [expr {fmod($bump_x0 - $mesh_half, $mesh_pitch)}]
add_pdn_stripe -grid block -layer M8 -width $mesh_width -spacing $mesh_gap \
    -pitch $mesh_pitch -offset [expr {fmod($bump_y0 - $mesh_half, $mesh_pitch)}]

# ----------------------------------------------------------------------------
# M7 straps over the whole block
# ----------------------------------------------------------------------------

# They cross every tile's M6 supply pins and the spine's M6 straps. Pin
# placement keeps clear of them by the same figures.
add_pdn_stripe -grid block -layer M7 \
    -width $::env(TOP_M7_STRAP_WIDTH) -spacing $::env(TOP_M7_STRAP_SPACING) \
    -pitch $::env(TOP_M7_STRAP_PITCH) -offset $::env(TOP_M7_STRAP_OFFSET)

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------

# Rails exist only in the spine, where the rows are. The M5 and M6 straps are
# the tile's own figures, and stop at the tiles, whose obstructions cover M1
# to M6.
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

# Cut pitches keep the via arrays between M6 and M7, and between M8 and M9,
# within the deck's cut spacing.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# A tile's supply pins are its M6 straps, joined to the M7 straps above
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells qdec_tile \
    -orient {R0 MX} -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
