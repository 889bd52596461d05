# ============================================================================
# tile_pins.tcl : Tile pins along the north edge, grouped by function
# ============================================================================

# The north edge faces the spine for a bottom-row tile placed R0, and a top-row
# tile placed MX turns it down to the spine too. Pins run west to east in the
# order of the data flow along the spine: round input, then clock, reset and
# scan, then status, then the corrections, which leave towards the output at
# the east end.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set top   [expr {double([$die yMax]) / $units}]
set east  [expr {double([$die xMax]) / $units}]

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set groups [list \
    [concat round_valid round_ready round_flush [bus round_x 60] [bus round_z 60]] \
    [concat rst_n scan_en [bus scan_in 4] clk [bus scan_out 4]] \
    [concat busy flushing phase_done [bus phase_cycles 12]] \
    [concat corr_valid corr_ready [bus corr_x 121] [bus corr_z 121]]]

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------

# M5 tracks along the edge, clear of the tile's M5 supply straps and of the
# corners, where the channels between tiles begin.
set layer         M5
set track_offset  0.012
set track_pitch   0.048
set corner_margin 1.0
set strap_offset  $::env(TILE_M5_STRAP_OFFSET)
set strap_pitch   $::env(TILE_M5_STRAP_PITCH)
set strap_width   $::env(TILE_M5_STRAP_WIDTH)
set strap_spacing $::env(TILE_M5_STRAP_SPACING)
set strap_margin  0.1

# A pair covers its first strap's centre line less half a width, up to the
# far edge of its second strap
set keep_low  [expr {-$strap_width / 2 - $strap_margin}]
set keep_high [expr {1.5 * $strap_width + $strap_spacing + $strap_margin}]

set slots {}
for {set x $track_offset} {$x < $east - $corner_margin} {set x [expr {$x + $track_pitch}]} {
    if {$x < $corner_margin} continue
    set phase [expr {fmod($x - $strap_offset + $strap_pitch, $strap_pitch)}]
    if {$phase > $strap_pitch + $keep_low || $phase < $keep_high} continue
    lappend slots $x
}

# Groups are parted by a gap of a few slots
set group_gap 6
set pins      [llength [concat {*}$groups]]
set used      [expr {$pins + $group_gap * ([llength $groups] - 1)}]
if {$used > [llength $slots]} {
    utl::error FLW 902 "Tile edge has [llength $slots] pin slots for $used"
}
set step [expr {double([llength $slots] - 1) / ($used - 1)}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set position 0
foreach group $groups {
    foreach pin $group {
        set x [lindex $slots [expr {round($position * $step)}]]
        place_pin -pin_name $pin -layer $layer -location [list $x $top] \
            -pin_size {0.024 0.2} -force_to_die_boundary
        incr position
    }
    incr position $group_gap
}

utl::report "Tile pins: $pins on the north edge, [llength $slots] slots"
