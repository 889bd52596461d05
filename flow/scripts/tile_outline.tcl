# ============================================================================
# tile_outline.tcl : Square tile outline from the scan netlist's area
# ============================================================================

# The outline is set before the floorplan starts, from the cell area that the
# tile will have once every flop is a scan flop. Taps, the clock tree and
# repair buffers add about 5% to it, and the placed tile sits at the target
# utilization.
set db    [ord::get_db]
set block [ord::get_db_block]

set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set units [$block getDbUnitsPerMicron]
set area  [expr {double($area) / ($units * $units)}]

set placed_area [expr {$area * $::env(TILE_PLACED_GROWTH)}]
set side        [expr {sqrt($placed_area / $::env(TILE_UTILIZATION))}]

# Whole pairs of rows (0.54 um) on both sides keep the square on the site grid
set pitch [expr {2 * 0.27}]
set side  [expr {ceil($side / $pitch) * $pitch}]

set ::env(DIE_AREA)  "0 0 $side $side"
set ::env(CORE_AREA) "0 0 $side $side"

utl::report [format "Tile outline: %.1f um2 of scan cells, %.1f um2 placed, side %.3f um" $area $placed_area $side]
