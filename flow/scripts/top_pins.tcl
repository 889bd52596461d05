# ============================================================================
# top_pins.tcl : Block pins by interface and edge
# ============================================================================

# The syndrome stream enters the spine at its west end and the corrections
# leave at its east end, so both sit on the side edges within the spine. The
# AHB-Lite slave and the clocks sit at the north centre over the channel
# between columns 1 and 2, scan at the south edge. A tile's chain pins sit
# under its own column, so that they run straight over the bottom tile on M7
# into the spine.

source [file join [file dirname [info script]] top_geometry.tcl]

set ::width $::block_width
set ::north $::block_height

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Layer, track offset and pitch. M7 pins keep clear of the M7 supply pairs.
set ::tracks {
    M4 {0.012 0.048}
    M7 {0.016 0.064}
}
set ::strap_offset $::env(TOP_M7_STRAP_OFFSET)
set ::strap_pitch  $::env(TOP_M7_STRAP_PITCH)
set strap_width    $::env(TOP_M7_STRAP_WIDTH)
set strap_spacing  $::env(TOP_M7_STRAP_SPACING)
set strap_margin   0.2

# M4 pins on the side edges reach 0.4 um in, past the first M5 strap pair,
# whose via stacks land on every rail. A pin track within 0.048 um of a
# rail breaks the M4 end-of-line keep-out to such a stack, so those tracks
# stay free. Rails lie on the row boundaries.
set rows_block   [ord::get_db_block]
set ::row_height [expr {double([[[lindex [$rows_block getRows] 0] getBBox] dy]) / [$rows_block getDbUnitsPerMicron]}]
set ::rail_keep  0.048

# A pair covers its first strap's centre line less half a width, up to the
# far edge of its second strap
set ::keep_low  [expr {-$strap_width / 2 - $strap_margin}]
set ::keep_high [expr {1.5 * $strap_width + $strap_spacing + $strap_margin}]

proc bus {name width {first 0}} {
    set bits {}
    for {set bit $first} {$bit < $first + $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc free_tracks {layer low high} {
    global tracks strap_offset strap_pitch keep_low keep_high row_height rail_keep
    lassign [dict get $tracks $layer] offset pitch
    set free {}
    set first [expr {int(ceil(($low - $offset) / $pitch))}]
    for {set k $first} {$offset + $k * $pitch <= $high} {incr k} {
        set at [expr {$offset + $k * $pitch}]
        if {$layer eq "M7"} {
            set phase [expr {fmod($at - $strap_offset + 100 * $strap_pitch, $strap_pitch)}]
            if {$phase > $strap_pitch + $keep_low || $phase < $keep_high} continue
        }
        if {$layer eq "M4"} {
            set rail [expr {round($at / $row_height) * $row_height}]
            if {abs($at - $rail) < $rail_keep} continue
        }
        lappend free $at
    }
    return $free
}

# Spreads pins in order over the free tracks of [low, high] on one edge
proc place_edge {pins edge layer low high} {
    global width north
    set free [free_tracks $layer $low $high]
    set count [llength $pins]
    if {$count > [llength $free]} {
        utl::error FLW 903 "$edge edge: [llength $free] tracks for $count pins"
    }
    set step [expr {$count > 1 ? double([llength $free] - 1) / ($count - 1) : 0}]
    set size {0.032 0.4}
    if {$edge eq "west" || $edge eq "east"} {
        set size {0.4 0.024}
    }
    for {set i 0} {$i < $count} {incr i} {
        set at [lindex $free [expr {round($i * $step)}]]
        switch $edge {
            west  { set location [list 0 $at] }
            east  { set location [list $width $at] }
            north { set location [list $at $north] }
            south { set location [list $at 0] }
        }
        place_pin -pin_name [lindex $pins $i] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

set margin 1.0

place_edge [concat syn_valid syn_ready syn_last [bus syn_patch 3] [bus syn_data 64]] \
    west M4 [expr {$::spine_low + $margin}] [expr {$::spine_high - $margin}]

place_edge [concat corr_valid corr_ready corr_last [bus corr_patch 3] [bus corr_data 64]] \
    east M4 [expr {$::spine_low + $margin}] [expr {$::spine_high - $margin}]

# ----------------------------------------------------------------------------
# AHB-Lite and clocks
# ----------------------------------------------------------------------------

# Four M7 tracks a pin, centred on the block. The clocks and the core reset
# come in at the centre of the group, over the channel.
set pin_pitch [expr {4 * 0.064}]
set centre    [expr {$::width / 2}]

set north_pins [concat hresetn hsel [bus htrans 2] hwrite [bus hsize 3] [bus hburst 3] \
    [bus hprot 4] hmastlock hready [bus haddr 32] \
    core_clk hclk scan_clk core_rst_n \
    [bus hwdata 32] [bus hrdata 32] hreadyout hresp]
set half [expr {[llength $north_pins] * $pin_pitch / 2}]
place_edge $north_pins north M7 [expr {$centre - $half}] [expr {$centre + $half}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set centre_pins [concat scan_mode scan_en [bus scan_session 3] \
    [bus scan_in 1 32] [bus scan_out 1 32] [bus scan_in 1 33] [bus scan_out 1 33]]
set half [expr {[llength $centre_pins] * $pin_pitch / 2}]
place_edge $centre_pins south M7 [expr {$centre - $half}] [expr {$centre + $half}]

# Column c holds tiles c and c + 4
for {set column 0} {$column < 4} {incr column} {
    set pins {}
    foreach p [list $column [expr {$column + 4}]] {
        set pins [concat $pins [bus scan_in 4 [expr {4 * $p}]] [bus scan_out 4 [expr {4 * $p}]]]
    }
    set middle [expr {$column * $::column_pitch + $::tile_width / 2}]
    set half   [expr {[llength $pins] * $pin_pitch / 2}]
    place_edge $pins south M7 [expr {$middle - $half}] [expr {$middle + $half}]
}

utl::report "Block pins placed on four edges"
