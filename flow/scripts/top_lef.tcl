# ============================================================================
# top_lef.tcl : Abstract of the routed block for chip integration
# ============================================================================

read_db $::env(LAYOUT_DB)

# Occupied layers are blocked whole, then opened where the chip needs them
set lef $::env(VIEW_LEF)
write_abstract_lef -bloat_occupied_layers $lef

set margin         0.1
set supply_nets    {VDD VSS}
set supply_layers  {M8 M9}
set block          [ord::get_db_block]
set units          [$block getDbUnitsPerMicron]
set die            [$block getDieArea]

proc microns {value} {
    format %.3f [expr {double($value) / $::units}]
}

proc rect_line {rect indent} {
    return "${indent}RECT  [join [lmap value $rect {microns $value}] { }] ;"
}

# ----------------------------------------------------------------------------
# Pin windows
# ----------------------------------------------------------------------------

# As in the tile's abstract, each signal pin gets a window 0.1 um wider than
# the pin on every side in the blockage of its layer, so that the chip's
# router can reach it. Every pin must lie on the die edge.
set windows  [dict create]
set owned    [dict create]
set edges    [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} {
                set edge west
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
            } else {
                utl::error FLW 921 "Pin [$bterm getName] is off the die edge"
            }
            dict incr edges "$edge $layer"
            set grow [expr {round($margin * $units)}]
            set window [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                             [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] [[$bterm getNet] getName]]
            dict lappend windows $layer $window
            dict lappend owned [list $layer [[$bterm getNet] getName]] $window
        }
    }
}

# Outer box less the windows, in vertical slabs, with equal neighbouring
# slabs joined
proc subtract {outer holes} {
    lassign $outer left bottom right top
    set xs [list $left $right]
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        lappend xs [expr {max($left, min($right, $x0))}] [expr {max($left, min($right, $x1))}]
    }
    set xs [lsort -integer -unique $xs]

    set slabs {}
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $x0 && $hx1 >= $x1 && $hy0 < $top && $hy1 > $bottom} {
                lappend spans [list [expr {max($bottom, $hy0)}] [expr {min($top, $hy1)}]]
            }
        }
        set free {}
        set y $bottom
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $y} {
                lappend free [list $y $low]
            }
            set y [expr {max($y, $high)}]
        }
        if {$y < $top} {
            lappend free [list $y $top]
        }
        if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
            lset slabs end 1 $x1
        } else {
            lappend slabs [list $x0 $x1 $free]
        }
    }

    set rects {}
    foreach slab $slabs {
        lassign $slab x0 x1 free
        foreach span $free {
            lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
        }
    }
    return $rects
}

# ----------------------------------------------------------------------------
# Signal wiring
# ----------------------------------------------------------------------------

# Only the supply straps are written on M8 and M9, so a signal wire there
# would be missing from the abstract. Wires of other nets that pass through
# a pin window are blocked again, clipped to the window. Shapes wholly
# further in from the die edge than the deepest window are passed over.
set depth 0
dict for {layer list} $windows {
    foreach window $list {
        lassign $window x0 y0 x1 y1
        set depth [expr {max($depth, min($x1 - [$die xMin], [$die xMax] - $x0, $y1 - [$die yMin], [$die yMax] - $y0))}]
    }
}
set inner    [list [expr {[$die xMin] + $depth}] [expr {[$die yMin] + $depth}] \
                   [expr {[$die xMax] - $depth}] [expr {[$die yMax] - $depth}]]
set passing  [dict create]

proc block_passing {layer xmin ymin xmax ymax name} {
    lassign $::inner left bottom right top
    if {$xmin > $left && $xmax < $right && $ymin > $bottom && $ymax < $top} return
    if {![dict exists $::windows $layer]} return
    foreach window [dict get $::windows $layer] {
        lassign $window x0 y0 x1 y1 owner
        if {$owner eq $name} continue
        set clip [list [expr {max($x0, $xmin)}] [expr {max($y0, $ymin)}] \
                       [expr {min($x1, $xmax)}] [expr {min($y1, $ymax)}]]
        lassign $clip cx0 cy0 cx1 cy1
        if {$cx0 >= $cx1 || $cy0 >= $cy1} continue

        # A wire of a pin's own net stays open where it crosses that pin's
        # window, or the blockage would cover the pin
        set own {}
        if {[dict exists $::owned [list $layer $name]]} {
            set own [dict get $::owned [list $layer $name]]
        }
        foreach piece [subtract $clip $own] {
            dict lappend ::passing $layer $piece
        }
    }
}

set iterator [odb::dbWireShapeItr]
set shape    [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set pieces {}
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                lappend pieces [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                     [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            lappend pieces [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach piece $pieces {
            lassign $piece layer x0 y0 x1 y1
            if {$layer in $supply_layers} {
                utl::error FLW 920 "Net $name is wired on $layer"
            }
            block_passing $layer $x0 $y0 $x1 $y1 $name
        }
    }
}

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------

# The bump mesh on M8 and M9 is the supply pin. Supply shapes below M8 are
# rail and strap ends inside the blocked layers, which the chip cannot reach,
# and are left out. Straps that pass through a pin window are blocked again.
set straps [dict create]
foreach name $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 922 "No supply net $name"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
                    block_passing $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            block_passing $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
            if {$layer in $supply_layers} {
                dict lappend straps $name $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Rewrite the abstract
# ----------------------------------------------------------------------------

set channel [open $lef]
set text    [read $channel]
close $channel

# Supply pins
foreach name $supply_nets {
    set lines [list "  PIN $name" "    DIRECTION INOUT ;" \
                   "    USE [expr {$name eq {VSS} ? {GROUND} : {POWER}}] ;" "    PORT"]
    foreach layer $supply_layers {
        set shapes [lmap {key rect} [dict get $straps $name] {
            if {$key ne $layer} continue
            set rect
        }]
        if {![llength $shapes]} {
            utl::error FLW 923 "No $name strap on $layer"
        }
        lappend lines "      LAYER $layer ;"
        foreach rect $shapes {
            lappend lines [rect_line $rect "        "]
        }
    }
    lappend lines "    END" "  END $name\n"
    set start [string first "\n  PIN $name\n" $text]
    set end   [string first "\n  END $name\n" $text]
    if {$start < 0 || $end < 0} {
        utl::error FLW 924 "No pin $name in $lef"
    }
    set text [string replace $text [expr {$start + 1}] [expr {$end + [string length "\n  END $name\n"] - 1}] \
        [join $lines \n]]
}

# Blockage of one layer: body start and end, and the header's start
proc obstruction_body {text layer} {
    set obstruction [string first "\n  OBS\n" $text]
    set pattern     "\n    LAYER $layer ;\n"
    set start       [string first $pattern $text $obstruction]
    if {$obstruction < 0 || $start < 0} {
        utl::error FLW 925 "No $layer blockage in $::lef"
    }
    set body_start [expr {$start + [string length $pattern]}]
    set body_end   [string first "\n    LAYER " $text $body_start]
    if {$body_end < 0} {
        set body_end [string first "\n  END" $text $body_start]
    }
    return [list $start $body_start $body_end]
}

# Pin layers: the blockage less the windows
set counts {}
dict for {layer holes} $windows {
    lassign [obstruction_body $text $layer] start body_start body_end
    set words [regexp -inline -all {\S+} [string range $text $body_start $body_end]]
    if {[llength $words] != 6} {
        utl::error FLW 926 "The $layer blockage is not one rectangle"
    }
    set outer [lmap value [lrange $words 1 4] {expr {round($value * $units)}}]
    set rects [subtract $outer $holes]
    set kept  [expr {[dict exists $passing $layer] ? [lsort -unique [dict get $passing $layer]] : {}}]
    set rects [concat $rects $kept]
    set body  [join [lmap rect $rects {rect_line $rect "     "}] \n]
    set text  [string replace $text $body_start [expr {$body_end - 1}] $body]
    lappend counts "$layer [llength $holes] windows, [llength $kept] passing wires, [llength $rects] rectangles"
}

# Supply layers carry only the straps, and the chip may route between them
foreach layer $supply_layers {
    lassign [obstruction_body $text $layer] start body_start body_end
    set text [string replace $text $start [expr {$body_end - 1}]]
}

set channel [open $lef w]
puts -nonewline $channel $text
close $channel

utl::report "Block abstract pins: [join [lmap {key count} $edges {format {%s %d} $key $count}] {, }]"
utl::report "Block abstract blockages: [join $counts {; }]"
