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

# The side is the whole number of 2.16 um steps nearest the target, 2.16 um
# being the least common multiple of a pair of rows (0.54 um) and the M4
# track pitch (0.048 um). A tile of 76.14 um, on the row grid but off the M4
# grid, left 77 spacing markers on M5 where the block's wires met its pin
# edge.
set pitch 2.16
set side  [expr {round($side / $pitch) * $pitch}]

set ::env(DIE_AREA)  "0 0 $side $side"
set ::env(CORE_AREA) "0 0 $side $side"

utl::report [format "Tile outline: %.1f um2 of scan cells, %.1f um2 placed, side %.3f um" $area $placed_area $side]
