# ============================================================================
# top_repair.tcl : Router repair settings of the block top level
# ============================================================================

# Noise cures off. They buffered about 3,600 short spine nets into the tiles,
# whose ports are registered on both sides, to sharpen edges that no slew
# limit asks for.
set_signoff_parts -noise_cures 0

# Hold repair mends the ends that miss the margin and pads no others. The
# margin already covers the loss seen in flat timing, and padding ends that
# met it added about 1,300 buffers.
if {[info commands ::flow_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::flow_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::flow_repair_timing_helper {*}$args -hold_missed_only
    }
}
