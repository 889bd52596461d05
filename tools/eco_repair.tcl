# ============================================================================
# eco_repair.tcl : Router repair settings of the ECO stage
# ============================================================================

# Hold repair mends the ends that miss the margin and pads no others, as in
# the top's own flow. Without it one round on extracted wires added 663
# buffers for 6 ends that missed. Repair moves no cell and leaves the clock
# tree alone, since its cell moves and last steps shifted a start cell by one
# site even under dont_touch.
if {[info commands ::eco_plain_repair_timing] eq ""} {
    rename ::repair_timing ::eco_plain_repair_timing
    proc ::repair_timing {args} {
        if {"-hold" in $args} {
            lappend args -hold_missed_only
        }
        ::eco_plain_repair_timing {*}$args -skip_cell_moves -skip_placing_again -skip_last_gasp
    }
}
