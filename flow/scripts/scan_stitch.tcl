# ============================================================================
# scan_stitch.tcl : Stitch the scan chains by placed location
# ============================================================================

set block     [ord::get_db_block]
set db        [ord::get_db]
set in_ports  $::env(SCAN_IN_PORTS)
set out_ports $::env(SCAN_OUT_PORTS)
set chains    [llength $in_ports]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# With every pin fixed the flow skips its placement without pins, and the
# chains need locations.
if {[all_pins_placed]} {
    global_placement -density [place_density_with_lb_addon]
}

# ----------------------------------------------------------------------------
# Scan units
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_scan {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# The register that reads a flop's output, through buffers, inverters and
# the gate of a synchronous set
proc reading_register {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set reader [$load getInst]
            if {[is_scan $reader] && [[$load getMTerm] getName] eq "D"} {
                return $reader
            }
            set cell [[$reader getMaster] getName]
            if {[regexp {^(INV|BUF|N?AND2|N?OR2)} $cell]} {
                set next [[$reader findITerm Y] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    return ""
}

set scan_insts {}
foreach inst [$block getInsts] {
    if {[is_scan $inst]} {
        lappend scan_insts $inst
    }
}

# A synchronizer's first stage travels with its second stage, so that no
# chain ends on it and its output reaches only that stage.
set paired {}
set units  {}
set first_stage_pattern [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : ""}]
if {$first_stage_pattern ne ""} {
    foreach inst $scan_insts {
        if {![string match $first_stage_pattern [$inst getName]]} continue
        set second [reading_register $inst]
        if {$second eq ""} {
            utl::warn FLW 901 "[$inst getName] has no scan second stage and stays off the chains"
            dict set paired [$inst getName] 1
            continue
        }
        lappend units [list $inst $second]
        dict set paired [$inst getName] 1
        dict set paired [$second getName] 1
    }
}
foreach inst $scan_insts {
    if {![dict exists $paired [$inst getName]]} {
        lappend units [list $inst]
    }
}

# Registers of the last clock named close the last chain, so that the chain
# crosses between clock trees once, from the deeper tree to the shallower.
# Names are compared without escapes, since the database escapes the
# brackets of bus bits and the timer does not.
set last_units {}
if {[info exists ::env(SCAN_LAST_CLOCK)]} {
    set last_names {}
    foreach cell [all_registers -clock $::env(SCAN_LAST_CLOCK) -cells] {
        dict set last_names [string map {\\ ""} [get_full_name $cell]] 1
    }
    set kept {}
    foreach unit $units {
        if {[dict exists $last_names [string map {\\ ""} [[lindex $unit 0] getName]]]} {
            lappend last_units $unit
        } else {
            lappend kept $unit
        }
    }
    set units $kept
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

proc unit_x {unit} { lindex [centre [lindex $unit 0]] 0 }
proc unit_y {unit} { lindex [centre [lindex $unit 0]] 1 }

proc by_x {a b} { expr {[unit_x $a] - [unit_x $b]} }
proc by_y {a b} { expr {[unit_y $a] - [unit_y $b]} }

# One pass along the longer side of a region and back along the other half,
# so that each chain starts and ends on the same side.
proc loop_order {units} {
    set xs [lmap unit $units {unit_x $unit}]
    set ys [lmap unit $units {unit_y $unit}]
    set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$wide} {
        set sorted [lsort -command by_y $units]
        set half   [expr {[llength $sorted] / 2}]
        set near   [lsort -command by_x [lrange $sorted 0 [expr {$half - 1}]]]
        set far    [lsort -decreasing -command by_x [lrange $sorted $half end]]
    } else {
        set sorted [lsort -command by_x $units]
        set half   [expr {[llength $sorted] / 2}]
        set near   [lsort -decreasing -command by_y [lrange $sorted 0 [expr {$half - 1}]]]
        set far    [lsort -command by_y [lrange $sorted $half end]]
    }
    concat $near $far
}

# Equal flop counts: the chains split the register columns from west to east
set flops 0
foreach unit [concat $units $last_units] {
    incr flops [llength $unit]
}
set per_chain [expr {double($flops) / $chains}]

set columns [lsort -command by_x $units]
set orders  {}
set next    0
set counted 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set target [expr {round(($chain + 1) * $per_chain)}]
    set group  {}
    while {$next < [llength $columns] && ($chain == $chains - 1 || $counted < $target)} {
        set unit [lindex $columns $next]
        lappend group $unit
        incr counted [llength $unit]
        incr next
    }
    set ordered [loop_order $group]

    # Start at the end nearer the chain's input pin
    set pin [[$block findBTerm [lindex $in_ports $chain]] getBBox]
    lassign [centre [lindex $ordered 0 0]] first_x first_y
    lassign [centre [lindex $ordered end 0]] last_x last_y
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
        set ordered [lreverse $ordered]
    }

    if {$chain == $chains - 1} {
        set ordered [concat $ordered [lsort -command by_x $last_units]]
    }
    lappend orders $ordered
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# A net that nothing reads any more goes, with the cells that drove it
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    set inputs {}
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} return
    }
    foreach pin [$net getITerms] {
        set driver [$pin getInst]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unread $input
    }
}

set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
    set in_port  [$block findBTerm [lindex $in_ports $chain]]
    set out_port [$block findBTerm [lindex $out_ports $chain]]

    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_in"]
        $in_port connect $net
    }

    set length 0
    foreach unit [lindex $orders $chain] {
        foreach inst $unit {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
            puts $report "$chain [$inst getName]"
            incr length
        }
    }

    # The port was tied low in the RTL. Its own buffer drives it now.
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
        $out_port disconnect
        remove_unread $tied
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer${chain}"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_chain${chain}_out"]
    [$buffer findITerm Y] connect $port_net
    $out_port connect $port_net

    utl::report "Scan chain $chain: $length flops, [lindex $in_ports $chain] to [lindex $out_ports $chain]"
}
close $report
