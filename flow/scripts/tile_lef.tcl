# ============================================================================
# tile_lef.tcl : Abstract of the routed tile for the top level
# ============================================================================

read_db $::env(LAYOUT_DB)

# Occupied layers are blocked whole, so the top routes over the tile on M7
# alone and reaches the tile's pins only at its edge
set lef $::env(VIEW_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# ----------------------------------------------------------------------------
# Pin windows
# ----------------------------------------------------------------------------

# The whole-layer blockage also covers the pins on their own layer, which
# leaves the router no access to them. The blockage on the pin layer is
# rebuilt with a window around each pin, 0.1 um wider on every side. With
# windows of one spacing (24 nm) most pins still had no access point; at
# 0.1 um neighbouring windows merge into one strip along each pin group,
# in which the tile has no wire of its own but the pins' and one stub.
set margin  0.1
set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set windows {}
set layer   ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer   [$box getTechLayer]
            set grow  [expr {round($margin * $units)}]
            lappend windows [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}] \
                [expr {[$box yMin] - $grow}]]
        }
    }
}
set layer_name [$layer getName]

# Pins all sit on the north edge, so the windows cut the top strip
set windows [lsort -integer -index 0 $windows]
set strip   [tcl::mathfunc::min {*}[lmap window $windows {lindex $window 2}]]
proc microns {value} { format %.3f [expr {double($value) / $::units}] }

set rects [list [list [$die xMin] [$die yMin] [$die xMax] $strip]]
set x [$die xMin]
foreach window $windows {
    lassign $window low high
    if {$low > $x} {
        lappend rects [list $x $strip $low [$die yMax]]
    }
    set x [expr {max($x, $high)}]
}
if {$x < [$die xMax]} {
    lappend rects [list $x $strip [$die xMax] [$die yMax]]
}

# ----------------------------------------------------------------------------
# Rewrite the pin layer's blockage
# ----------------------------------------------------------------------------

set channel [open $lef]
set text    [read $channel]
close $channel

set obstruction [string first "  OBS" $text]
set pattern     "\n    LAYER $layer_name ;\n"
set start       [string first $pattern $text $obstruction]
if {$start < 0} {
    utl::error FLW 910 "No $layer_name blockage in $lef"
}
set body_start [expr {$start + [string length $pattern]}]
set body_end   [string first "\n    LAYER " $text $body_start]
if {$body_end < 0} {
    set body_end [string first "\n  END" $text $body_start]
}

set body {}
foreach rect $rects {
    lappend body "     RECT  [join [lmap value $rect {microns $value}] { }] ;"
}
set text [string replace $text $body_start [expr {$body_end - 1}] [join $body \n]]

set channel [open $lef w]
puts -nonewline $channel $text
close $channel

utl::report "Tile abstract: [llength $windows] pin windows on $layer_name, [llength $rects] blockage rectangles"
