# ============================================================================
# eco_top.tcl : Functional ECO on the routed block top level
# ============================================================================

# ----------------------------------------------------------------------------
# Start database and timing
# ----------------------------------------------------------------------------

set_thread_count $::env(ECO_THREADS)

define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_START_DB)
read_spef $::env(ECO_START_SPEF)
set_dont_use $::env(ECO_DONT_USE)

# Repair settings of the router's own
if {[info exists ::env(ECO_REPAIR_TCL)]} {
    source $::env(ECO_REPAIR_TCL)
}

set db    [ord::get_db]
set block [ord::get_db_block]

source $::env(LAYER_PARASITICS_FILE)

# Both modes in one session, as the flow's repair after the tree reads them
set ::clock_tree_built 1
foreach constraints $::env(ECO_SDC) {
    source $constraints
}
set_propagated_clock [all_clocks]

set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts $::report $text
    flush $::report
    utl::report $text
}

# Slack of each corner and kind, for the record before and after
proc slack_line {stage} {
    set figures {}
    foreach corner {slow fast} {
        foreach kind {max min} {
            set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
            set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
            lappend figures [format "%s %s %.1f" $corner $kind $worst]
        }
    }
    note "slack $stage: [join $figures {, }]; start cells moved [moved_count]"
}

# ----------------------------------------------------------------------------
# Cells of the start
# ----------------------------------------------------------------------------

set start_status [dict create]
set start_master [dict create]
set start_place  [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_place [$inst getName] [$inst getLocation]
}

proc moved_count {} {
    set moved 0
    dict for {name place} $::start_place {
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [$inst getLocation] ne $place} {
            incr moved
        }
    }
    return $moved
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# Fill goes and comes back at the end. It is not part of the logic.
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Name and object lookup
# ----------------------------------------------------------------------------

# The netlist writes a register as \name[3]$..., the database as name\[3\]$...
proc database_name {name} {
    string map {[ \\[ ] \\]} [string trimleft $name \\]
}

proc find_inst {name} {
    set inst [$::block findInst [database_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 910 "ECO: no instance $name in the start database"
    }
    return $inst
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        dict set ::touched $name 1
    }
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 911 "ECO: [$inst getName]/$pin has no net"
    }
    return $net
}

# An input port is read behind its own buffer, so the port's load stays
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    foreach load [$net getITerms] {
        set cell [[$load getInst] getMaster]
        if {[$load isInputSignal] && [string match BUF* [$cell getName]]} {
            return [pin_net [$load getInst] Y]
        }
    }
    return $net
}

# ----------------------------------------------------------------------------
# Cones of the new registers, from the patched synthesis
# ----------------------------------------------------------------------------

set touched    [dict create]
set new_cells  {}
set registers  {}
set clock_of   [dict create]
set groups     [dict create]
set tie_count  0

proc eco_clock_group {group names} {
    dict set ::groups $group $names
}

proc eco_cell {name master register} {
    if {$register} {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
            utl::error FLW 912 "ECO: register $name is a $master"
        }
        set master SDFHx${drive}_ASAP7_75t_${flavour}
    }
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        utl::error FLW 913 "ECO: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell [database_name $name]]
    lappend ::new_cells $inst
    if {$register} {
        lappend ::registers $inst
    }
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] 1
}

proc eco_pin {name pin kind args} {
    set inst [find_inst $name]
    switch $kind {
        new   { set net [new_net [lindex $args 0]] }
        reg   { set net [pin_net [find_inst [lindex $args 0]] [lindex $args 1]] }
        block { set net [pin_net [find_inst [lindex $args 0]] [lindex $args 1]] }
        port  { set net [port_net [lindex $args 0]] }
        tie {
            set master [expr {[lindex $args 0] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set tie [odb::dbInst_create $::block [$::db findMaster $master] eco_tie[incr ::tie_count]]
            lappend ::new_cells $tie
            set net [new_net eco_tie_net$::tie_count]
            [$tie findITerm [expr {[lindex $args 0] ? "H" : "L"}]] connect $net
        }
        default { utl::error FLW 914 "ECO: unknown pin kind $kind" }
    }
    connect $inst $pin $net
}

proc eco_clock {name group} {
    dict set ::clock_of [find_inst $name] $group
}

slack_line start
source $::env(ECO_EDITS)
note "cone cells: [llength $new_cells] cells, [llength $registers] of them registers"

# ----------------------------------------------------------------------------
# Read path
# ----------------------------------------------------------------------------

# The new register's word is ORed into each read data bit ahead of the
# port's buffer. Its offset read 0 before, so no term of the old path
# changes. The select repeats the slave's decode of a read data phase at
# the new offset, outside test mode.
set read_prefix $::env(ECO_READ_REGISTER)
set read_word   $::env(ECO_READ_WORD)
set read_bits   32
set read_by_bit [dict create]
foreach inst $registers {
    if {[regexp "^[string map {. \\.} $read_prefix]\\\\\\\[(\\d+)\\\\\\\]" [$inst getName] -> bit]} {
        dict set read_by_bit $bit $inst
    }
}
if {[dict size $read_by_bit] != $read_bits} {
    utl::error FLW 918 "ECO: [dict size $read_by_bit] new registers named $read_prefix, $read_bits expected"
}

proc phase_output {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 915 "ECO: [llength $found] registers match $pattern"
    }
    pin_net [lindex $found 0] QN
}

proc read_cell {name master pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    lappend ::new_cells $inst
    foreach {pin net} $pins {
        connect $inst $pin $net
    }
    return $inst
}

# Word address bits, from the registers' inverted outputs
set address_low  {}
set address_high {}
for {set bit 0} {$bit < 10} {incr bit} {
    set net [phase_output "u_ahb_regs.phase_addr\\\\\\\[$bit\\\\\\\]*"]
    if {($read_word >> $bit) & 1} {
        lappend address_high $net
    } else {
        lappend address_low $net
    }
}
if {[llength $address_high] != 2 || [llength $address_low] != 8} {
    utl::error FLW 916 "ECO: the select is written for a word address with two bits set"
}
set valid_n [phase_output "u_ahb_regs.phase_valid*"]
set write_n [phase_output "u_ahb_regs.phase_write*"]

read_cell eco_read_gate_low_a AND4x1_ASAP7_75t_R [list A [lindex $address_low 0] B [lindex $address_low 1] \
    C [lindex $address_low 2] D $write_n Y [new_net eco_read_low_a]]
read_cell eco_read_gate_low_b AND5x1_ASAP7_75t_R [list A [lindex $address_low 3] B [lindex $address_low 4] \
    C [lindex $address_low 5] D [lindex $address_low 6] E [lindex $address_low 7] Y [new_net eco_read_low_b]]
read_cell eco_read_gate_low AND2x2_ASAP7_75t_R [list A [new_net eco_read_low_a] B [new_net eco_read_low_b] \
    Y [new_net eco_read_low]]
read_cell eco_read_gate_other OR3x1_ASAP7_75t_R [list A [lindex $address_high 0] B [lindex $address_high 1] \
    C $valid_n Y [new_net eco_read_other]]
read_cell eco_read_gate_blocked OR2x2_ASAP7_75t_R [list A [new_net eco_read_other] B [port_net scan_mode] \
    Y [new_net eco_read_blocked]]
read_cell eco_read_gate_select NOR2x1_ASAP7_75t_R [list A [new_net eco_read_blocked] B [new_net eco_read_low_n] \
    Y [new_net eco_read_select_weak]]
read_cell eco_read_gate_low_inverter INVx1_ASAP7_75t_R [list A [new_net eco_read_low] Y [new_net eco_read_low_n]]
read_cell eco_read_gate_select_buffer BUFx4_ASAP7_75t_R [list A [new_net eco_read_select_weak] \
    Y [new_net eco_read_select]]

# One AND-OR a bit, from the register's true value, which the copied cone
# already holds for the register's own hold path
set read_terms 0
for {set bit 0} {$bit < $read_bits} {incr bit} {
    set register [dict get $read_by_bit $bit]
    set stored_n [pin_net $register QN]
    set stored ""
    foreach load [$stored_n getITerms] {
        set inst [$load getInst]
        if {[lsearch -exact $new_cells $inst] >= 0 && [string match INV* [[$inst getMaster] getName]]} {
            set stored [pin_net $inst Y]
            break
        }
    }
    if {$stored eq ""} {
        set stored [new_net eco_read_value$bit]
        read_cell eco_read_gate_value$bit INVx1_ASAP7_75t_R [list A $stored_n Y $stored]
    }

    set port   [$block findBTerm "hrdata\[$bit\]"]
    set buffer ""
    foreach pin [[$port getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set buffer [$pin getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        utl::error FLW 917 "ECO: hrdata\[$bit\] is not driven by a buffer"
    }
    set old_data [pin_net $buffer A]
    set new_data [new_net eco_read_data$bit]
    read_cell eco_read_gate_term$bit AO21x1_ASAP7_75t_R [list A1 [new_net eco_read_select] A2 $stored \
        B $old_data Y $new_data]
    [$buffer findITerm A] disconnect
    connect $buffer A $new_data
    dict set touched [$old_data getName] 1
    incr read_terms
}
note "read path: $read_terms bits of word address $read_word re-connected ahead of their port buffers"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Each new cell goes to the mean place of what it connects to: the start's
# cells on small nets and the drivers of large ones, and the other new
# cells as they settle. Large nets would pull every cell to their middle.
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
set place [dict create]
set links [dict create]
foreach inst $new_cells {
    dict set place [$inst getName] $middle
    set fixed {}
    set moving {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        foreach other $pins {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {[dict exists $is_new [$neighbour getName]]} {
                lappend moving [$neighbour getName]
            } elseif {[llength $pins] <= 8 || [$other isOutputSignal]} {
                lappend fixed [centre $neighbour]
            }
        }
    }
    dict set links [$inst getName] [list $fixed $moving]
}
for {set round 0} {$round < 40} {incr round} {
    set next [dict create]
    dict for {name link} $links {
        lassign $link fixed moving
        set points [concat $fixed [lmap other $moving { dict get $place $other }]]
        if {![llength $points]} {
            dict set next $name [dict get $place $name]
            continue
        }
        set x [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
        set y [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
        dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set place $next
}
foreach inst $new_cells {
    lassign [dict get $place [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock and scan enable
# ----------------------------------------------------------------------------

# A new register joins the leaf net of the nearest register that shares its
# synthesized clock, and the scan enable net of the nearest scan flop.
proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc nearest {inst candidates} {
    set best ""
    set best_distance Inf
    foreach other $candidates {
        set gap [distance $inst $other]
        if {$gap < $best_distance} {
            set best $other
            set best_distance $gap
        }
    }
    return $best
}

set group_insts [dict create]
dict for {group names} $groups {
    dict set group_insts $group [lmap name $names { find_inst $name }]
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
        lappend scan_flops $inst
    }
}
# A leaf net takes only a few new sinks, so that its slew stays within the
# limit; 65 on one leaf gave 65 ps at TT against 60. The next nearest
# sibling on a leaf with room serves instead.
set leaf_room $::env(ECO_LEAF_SINKS)
set leaf_added [dict create]
foreach inst $registers {
    set group [dict get $clock_of $inst]
    set ranked [lsort -real -index 1 [lmap other [dict get $group_insts $group] {
        list $other [distance $inst $other]
    }]]
    set leaf ""
    foreach item $ranked {
        set candidate [pin_net [lindex $item 0] CLK]
        if {![dict exists $leaf_added [$candidate getName]] || [dict get $leaf_added [$candidate getName]] < $leaf_room} {
            set leaf $candidate
            break
        }
    }
    if {$leaf eq ""} {
        utl::error FLW 923 "ECO: no leaf net with room for [$inst getName]"
    }
    dict incr leaf_added [$leaf getName]
    [$inst findITerm CLK] connect $leaf
}
note "clock: [llength $registers] new sinks on [dict size $leaf_added] leaf nets, at most $leaf_room on one"

# The scan enable's leaf nets take new loads by the same rule; 32 on one
# net slowed its edge to 328 ps at SS against the 320 ps limit.
set enable_added [dict create]
foreach inst $registers {
    set ranked [lsort -real -index 1 [lmap other $scan_flops { list $other [distance $inst $other] }]]
    set enable ""
    foreach item $ranked {
        set candidate [pin_net [lindex $item 0] SE]
        if {![dict exists $enable_added [$candidate getName]] || [dict get $enable_added [$candidate getName]] < $leaf_room} {
            set enable $candidate
            break
        }
    }
    dict incr enable_added [$enable getName]
    [$inst findITerm SE] connect $enable
}
note "scan enable: [llength $registers] new loads on [dict size $enable_added] nets, at most $leaf_room on one"

# ----------------------------------------------------------------------------
# Legal places, start cells held
# ----------------------------------------------------------------------------

proc hold_start {status} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::is_new [$inst getName]] && [dict exists $::start_status [$inst getName]]} {
            if {$status eq "LOCKED"} {
                $inst setPlacementStatus LOCKED
            } else {
                $inst setPlacementStatus [dict get $::start_status [$inst getName]]
            }
        }
    }
}

proc legalize {} {
    hold_start LOCKED
    detailed_placement
    hold_start PLACED
    check_placement -verbose
    note "legalized: start cells moved [moved_count]"
}

legalize

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

# A hop runs through the buffers and inverter pairs that repair put on it,
# which may also feed the flop's functional loads
proc next_link {net} {
    set level [list $net]
    foreach depth {0 1 2 3 4 5 6 7} {
        set next {}
        foreach current $level {
            foreach pin [$current getITerms] {
                if {![$pin isInputSignal]} continue
                set inst [$pin getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
                    return [list $inst $current]
                }
                if {[regexp {^(BUF|HB|INV)} $master]} {
                    lappend next [pin_net $inst Y]
                }
            }
        }
        if {![llength $next]} break
        set level $next
    }
    return ""
}

proc trace_chain {port} {
    set net [[$::block findBTerm $port] getNet]
    set chain {}
    while {[set link [next_link $net]] ne ""} {
        lassign $link inst on
        lappend chain [list $inst $on]
        set net [pin_net $inst QN]
    }
    return $chain
}

set chain_ports $::env(ECO_SCAN_IN_PORTS)
set first_stage $::env(ECO_SCAN_SYNC_FIRST)
set chains [dict create]
foreach port $chain_ports {
    dict set chains $port [trace_chain $port]
    note "scan chain $port at the start: [llength [dict get $chains $port]] flops"
}

# Group of each start register, for the hops that a new flop may split
set group_of [dict create]
dict for {group insts} $group_insts {
    foreach inst $insts {
        dict set group_of [$inst getName] $group
    }
}
foreach inst $registers {
    dict set group_of [$inst getName] [dict get $clock_of $inst]
}
set fabric_group ""
dict for {group names} $groups {
    if {[llength [lsearch -all -glob $names {\\u_ahb_regs.*}]]} {
        set fabric_group $group
    }
}

# Cost of splitting the hop before position index of a chain
proc split_cost {inst chain index} {
    set before [lindex $chain [expr {$index - 1}] 0]
    set after  [lindex $chain $index 0]
    expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}
}

proc allowed {inst chain index} {
    set before [lindex $chain [expr {$index - 1}] 0]
    set after  [lindex $chain $index 0]
    set group  [dict get $::group_of [$inst getName]]
    if {[string match $::first_stage [$before getName]]} {
        return 0
    }
    foreach end [list $before $after] {
        if {![dict exists $::group_of [$end getName]] || [dict get $::group_of [$end getName]] ne $group} {
            return 0
        }
    }
    return 1
}

proc best_split {inst port} {
    set chain [dict get $::chains $port]
    set best -1
    set best_cost Inf
    for {set index 1} {$index < [llength $chain]} {incr index} {
        if {![allowed $inst $chain $index]} continue
        set cost [split_cost $inst $chain $index]
        if {$cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
    }
    list $best $best_cost
}

# Fabric flops join the fabric tail of the last chain. Core flops are
# divided so that both chains end equally long, the nearer chain first.
set last_port [lindex $chain_ports end]
set first_port [lindex $chain_ports 0]
set fabric {}
set core_costs {}
foreach inst $registers {
    if {[dict get $group_of [$inst getName]] eq $fabric_group} {
        lappend fabric $inst
    } else {
        set first [lindex [best_split $inst $first_port] 1]
        set last  [lindex [best_split $inst $last_port] 1]
        lappend core_costs [list $inst [expr {$first - $last}]]
    }
}
set length_first [llength [dict get $chains $first_port]]
set length_last  [expr {[llength [dict get $chains $last_port]] + [llength $fabric]}]
set core_count   [llength $core_costs]
set to_first [expr {max(0, min($core_count, round(($length_last + $core_count - $length_first) / 2.0)))}]
set order [lsort -real -index 1 $core_costs]
set assignment {}
foreach item [lrange $order 0 [expr {$to_first - 1}]] {
    lappend assignment [list [lindex $item 0] $first_port]
}
foreach item [lrange $order $to_first end] {
    lappend assignment [list [lindex $item 0] $last_port]
}
foreach inst $fabric {
    lappend assignment [list $inst $last_port]
}

set stitched 0
foreach item $assignment {
    lassign $item inst port
    lassign [best_split $inst $port] index cost
    if {$index < 0} {
        utl::error FLW 919 "ECO: no hop of $port may take [$inst getName]"
    }
    set chain [dict get $chains $port]
    lassign [lindex $chain $index] after on
    set scan_in [$after findITerm SI]
    $scan_in disconnect
    connect $inst SI $on
    set output [pin_net $inst QN]
    connect $after SI $output
    dict set touched [$on getName] 1
    set chain [lreplace $chain $index $index [list $inst $on] [list $after $output]]
    dict set chains $port $chain
    incr stitched
}
foreach port $chain_ports {
    set traced [trace_chain $port]
    if {[llength $traced] != [llength [dict get $chains $port]]} {
        utl::error FLW 920 "ECO: chain $port traces [llength $traced] flops after stitching, [llength [dict get $chains $port]] expected"
    }
    note "scan chain $port after the ECO: [llength $traced] flops, ends on [[lindex $traced end 0] getName]"
}
note "scan: $stitched new flops stitched"

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# Start cells and the nets that the ECO did not touch are held, so that
# repair sizes and buffers only what is new. Clock nets keep the tree. The
# start cells are also locked in place, since repair otherwise pushed one
# aside to legalize a resized neighbour.
set held_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && (![dict exists $touched $name] || [$net getSigType] eq "CLOCK")} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
foreach inst $registers {
    [pin_net $inst CLK] setDoNotTouch 1
}

set before_repair [llength [$block getInsts]]
estimate_parasitics -placement
slack_line placed
hold_start LOCKED
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
legalize
set repair_cells [expr {[llength [$block getInsts]] - $before_repair}]
estimate_parasitics -placement
slack_line repaired
note "repair: $repair_cells cells added"

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $registers {
    [pin_net $inst CLK] setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/eco_congestion.rpt
estimate_parasitics -global_routing
slack_line global_route

set routed_before [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set routed_before [$net getName] 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $routed_before [$net getName]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr rerouted
    }
}
note "routing: $rerouted nets without wires before detailed routing"

detailed_route -output_drc $::env(ECO_REPORTS)/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Placement and route estimates part from extraction by 10 to 15 ps here,
# more than the misses left, so the last round repairs on extracted wires.
# Setup repair holds the start's nets too, so that a margin above the start's
# own worst slack mends only the ECO's paths. Hold repair may buffer start
# nets, since the new sinks on the leaf nets also move the start's own hops;
# start cells are still held.
define_process_corner -ext_model_index 0 X
proc extracted {} {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    write_spef $::env(ECO_REPORTS)/eco.spef
    read_spef $::env(ECO_REPORTS)/eco.spef
}

extracted
slack_line extracted

foreach inst $held_insts {
    $inst setDoNotTouch 1
}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        lappend clock_nets $net
    }
}
foreach inst $registers {
    set net [pin_net $inst CLK]
    $net setDoNotTouch 1
    lappend clock_nets $net
}

set before_repair [llength [$block getInsts]]
global_route -start_incremental
hold_start LOCKED
foreach net $held_nets {
    $net setDoNotTouch 1
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
foreach net $held_nets {
    if {[$net getSigType] ne "CLOCK"} {
        $net setDoNotTouch 0
    }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
legalize
global_route -end_incremental
set last_repair [expr {[llength [$block getInsts]] - $before_repair}]
note "repair on extracted wires: $last_repair cells added"

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $clock_nets {
    $net setDoNotTouch 0
}

detailed_route -output_drc $::env(ECO_REPORTS)/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
extracted
slack_line "extracted after repair"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set resized 0
foreach inst [$block getInsts] {
    if {[dict exists $start_master [$inst getName]] && [dict get $start_master [$inst getName]] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
note "start cells resized: $resized"

set added [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && ![[$inst getMaster] isFiller]} {
        dict incr added [[$inst getMaster] getName]
    }
}
note "cells added by master:"
foreach master [lsort [dict keys $added]] {
    note [format "  %-28s %5d" $master [dict get $added $master]]
}
note "cells added: [tcl::mathop::+ {*}[dict values $added]]"

set removed {}
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
    }
}
note "cells removed: [llength $removed] [lrange $removed 0 20]"

set listing [open $::env(ECO_CELLS) w]
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && ![[$inst getMaster] isFiller]} {
        puts $listing [$inst getName]
    }
}
close $listing

write_db $::env(ECO_RESULT_DB)
close $report
