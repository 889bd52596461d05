# ============================================================================
# tile_clock.tcl : Tile clock gates and tree cells before the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Each node pair gates its window and growth registers. The tree balances
# the gated branches against the registers on the clock pin itself, so the
# gate count and the registers on each side are written to the log.
set gates  [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gated  0
foreach gate $gates {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set loads  [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    incr gated [llength $loads]
}
set registers [llength [all_registers -edge_triggered]]
utl::report "Tile clock: [llength $gates] gates over $gated registers, [expr {$registers - $gated}] registers on clk"

# ----------------------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------------------

# Strong buffers of the clock flavour only, so that each level carries a
# large cluster and the tree stays shallow
set tree_cells [get_lib_cells $::env(CLOCK_TREE_CELLS)]
set_cts_config -buf_list [lsort -unique [lmap cell $tree_cells {get_name $cell}]]
