# ============================================================================
# eco_shift_hold.tcl : ECO hold repair in shift mode, then fill
# ============================================================================

# The ECO stage repairs with the flow's constraints of both modes in one
# session. This round times the ECO's layout in the shift mode alone, at
# the fast corner, with the shift mode's own SDC, and mends the ECO's own
# paths there. The mode's port budgets count from the register nearest the
# shift clock's mean arrival, which moves with the extraction: the new
# stall flag's hold from syn_valid read +4.4 ps here and -1.1 ps in
# sign-off. The ECO's nets therefore get a wider margin than the start's.

set_thread_count $::env(ECO_THREADS)

foreach library $::env(ECO_FAST_LIBS) {
    read_liberty $library
}
read_db $::env(ECO_IN_DB)
set_dont_use $::env(ECO_DONT_USE)
if {[info exists ::env(ECO_REPAIR_TCL)]} {
    source $::env(ECO_REPAIR_TCL)
}
source $::env(LAYER_PARASITICS_FILE)

set block  [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]
proc note {text} {
    puts $::report $text
    flush $::report
    utl::report $text
}

define_process_corner -ext_model_index 0 X
proc extracted {} {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    write_spef $::env(ECO_REPORTS)/eco_shift.spef
    read_spef $::env(ECO_REPORTS)/eco_shift.spef
}

set ::clock_tree_built 1
source $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]

proc hold_line {stage} {
    set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
    set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    note [format "shift hold at FF, %s: %.1f" $stage $worst]
}

extracted
hold_line "before repair"

# ----------------------------------------------------------------------------
# Repair, every cell of the ECO's layout held
# ----------------------------------------------------------------------------

set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}
set new_cells [dict create]
set listing [open $::env(ECO_CELLS)]
foreach name [split [string trim [read $listing]] \n] {
    dict set new_cells $name 1
}
close $listing

# Nets of the start that no new cell touches are held too
set held_nets {}
foreach net [$block getNets] {
    set free 0
    foreach pin [$net getITerms] {
        if {[dict exists $new_cells [[$pin getInst] getName]]} {
            set free 1
            break
        }
    }
    if {!$free || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

set before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN)
detailed_placement
foreach item $held {
    lassign $item inst status
    $inst setDoNotTouch 0
    $inst setPlacementStatus $status
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
check_placement -verbose
global_route -end_incremental
note "shift hold repair: [expr {[llength [$block getInsts]] - $before}] cells added"

detailed_route -output_drc $::env(ECO_REPORTS)/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
extracted
hold_line "after repair"

# ----------------------------------------------------------------------------
# Fill, antennas and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(ECO_FILL_CELLS)

set antenna_report $::env(ECO_REPORTS)/eco_antenna.rpt
set violations [check_antennas -report_file $antenna_report]
note "antennas: $violations nets in violation after routing"
if {$violations > 0} {
    utl::error FLW 921 "ECO: $violations antenna violations, which this kit has no diode to repair ($antenna_report)"
}

global_connect

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
note "routing: $unrouted signal nets without wires after detailed routing"
if {$unrouted} {
    utl::error FLW 922 "ECO: $unrouted nets are not routed"
}

write_db $::env(ECO_RESULT_DB)
close $report
