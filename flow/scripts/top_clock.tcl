# ============================================================================
# top_clock.tcl : Core clock root and tile branch gates before the tree
# ============================================================================

# The core clock reaches each tile through the shift clock mux and that
# tile's branch gate, and the tree is built from the mux.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc centre_x {box} { expr {([$box xMin] + [$box xMax]) / 2} }

# ----------------------------------------------------------------------------
# Spine rows
# ----------------------------------------------------------------------------

set spine_low  ""
set spine_high ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$spine_low eq "" || [$box yMin] < $spine_low} { set spine_low [$box yMin] }
    if {$spine_high eq "" || [$box yMax] > $spine_high} { set spine_high [$box yMax] }
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

# ----------------------------------------------------------------------------
# Branch gates
# ----------------------------------------------------------------------------

# Each gate goes to the spine's second row from its tile, beside the tile's
# clock pin, so that the branch behind it is one short net and the tree
# sees the gate where the tile is. In the outer row the tile pins' latency
# came out 5 to 15 ps longer after routing. Synthesis leaves the weakest gate, which needs a buffer
# to drive the tile's clock pin; a stronger low-threshold gate drives it
# alone and takes a level off the tile branch, which sets the block's
# latency.
set gate_master [[ord::get_db] findMaster $::env(BRANCH_GATE_CELL)]
set gates {}
foreach tile [get_cells -filter "ref_name == qdec_tile"] {
    set tile_inst [$block findInst [get_full_name $tile]]
    set pin       [$tile_inst findITerm clk]
    set gate      [[[$pin getNet] getFirstOutput] getInst]
    $gate swapMaster $gate_master
    lappend gates $gate

    set width [[$gate getMaster] getWidth]
    set x     [expr {[centre_x [$pin getBBox]] - $width / 2}]
    if {[$tile_inst getOrient] eq "MX"} {
        set y [expr {$spine_high - 2 * $row_height}]
    } else {
        set y [expr {$spine_low + $row_height}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    utl::report [format "Branch gate %s at %.2f %.2f for %s" [$gate getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [$tile_inst getName]]
}

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------

# The mux that drives the gates sits in the top spine row under the
# core_clk pin
set mux  [[[[lindex $gates 0] findITerm CLK] getNet] getFirstOutput]
set mux  [$mux getInst]
set port [$block findBTerm core_clk]
set x    [expr {[centre_x [$port getBBox]] - [[$mux getMaster] getWidth] / 2}]
$mux setLocation $x [expr {$spine_high - $row_height}]
$mux setPlacementStatus PLACED
utl::report "Clock root [$mux getName] ([[$mux getMaster] getName]) under core_clk"

detailed_placement

# ----------------------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------------------

set tree_cells [get_lib_cells $::env(CLOCK_TREE_CELLS)]
set_cts_config -buf_list [lsort -unique [lmap cell $tree_cells {get_name $cell}]]

foreach clock {core_clk hclk} {
    utl::report "Top clock $clock: [llength [all_registers -clock $clock -edge_triggered]] registers"
}
