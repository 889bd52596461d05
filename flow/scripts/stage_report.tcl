# ============================================================================
# stage_report.tcl : Timing, clock and area figures of one stage
# ============================================================================

# One corner a session, as sign-off times them. The figures go to a file of
# name and value lines; the paths and the clock report go beside it.
set corner  $::env(REPORT_CORNER)
set summary $::env(REPORT_SUMMARY)
set details [file rootname $summary].rpt

foreach library $::env(REPORT_LIBS) {
    read_liberty $library
}
read_db $::env(REPORT_DB)
source $::env(REPORT_RC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

switch -glob $::env(REPORT_PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    *.spef         { read_spef $::env(REPORT_PARASITICS) }
}

# Port delays count from the mean register latency of the built tree
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc figure {command} {
    with_output_to_variable text $command
    lindex [string trim $text] end
}

set out [open $summary w]
puts $out "corner $corner"
puts $out "setup_wns [figure {report_worst_slack -max -digits 1}]"
puts $out "setup_tns [figure {report_tns -max -digits 1}]"
puts $out "hold_wns [figure {report_worst_slack -min -digits 1}]"
puts $out "hold_tns [figure {report_tns -min -digits 1}]"

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $details
report_checks -path_delay min -group_path_count 5 -digits 1 >> $details

# ----------------------------------------------------------------------------
# Clock latency and skew
# ----------------------------------------------------------------------------

# Each register's latency is the mean of its early and late arrival, as
# the port budgets take it. Clock gates are no sinks of the tree.
proc latency {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

foreach clock [get_clocks $::env(REPORT_CLOCKS)] {
    set name  [get_name $clock]
    set times {}
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set time [latency $pin $clock]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} continue
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "latency_%s %.1f %.1f %.1f %d" $name $low $mean $high [llength $times]]
    puts $out [format "skew_%s %.1f" $name [expr {$high - $low}]]
}

# Block pins that a clock reaches, such as the tiles' clock pins at the top
if {[info exists ::env(REPORT_CLOCK_PINS)]} {
    foreach pin [get_pins -quiet $::env(REPORT_CLOCK_PINS)] {
        foreach clock [get_clocks $::env(REPORT_CLOCKS)] {
            set time [latency $pin $clock]
            if {$time ne ""} {
                puts $out [format "pin_latency %s %.1f" [get_full_name $pin] $time]
            }
        }
    }
}

report_clock_latency -digits 1 >> $details
report_clock_skew -digits 1 >> $details
report_clock_latency -include_internal_latency -digits 1 >> $details

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

# Cells without a timing view (taps, fillers) are counted apart
set logical  0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists timed($master)]} {
        set timed($master) [llength [get_lib_cells -quiet */$master]]
    }
    if {$timed($master)} {
        incr logical
    } else {
        incr physical
    }
}
puts $out "cells $logical"
puts $out "physical_cells $physical"

with_output_to_variable text report_design_area
if {[regexp {area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $text -> area utilization]} {
    puts $out "area_um2 $area"
    puts $out "utilization_pct $utilization"
}

# ----------------------------------------------------------------------------
# Logs of the stage
# ----------------------------------------------------------------------------

# Run time is the sum of the steps' elapsed times. Overflow is the total of
# the last congestion table, and router violations are the report's count.
set seconds  0.0
set overflow ""
foreach log [glob -nocomplain {*}$::env(REPORT_LOGS)] {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Elapsed time: ([0-9:.]+)} $line -> clock]} {
            set total 0.0
            foreach part [split $clock :] {
                set total [expr {$total * 60 + [scan $part %f]}]
            }
            set seconds [expr {$seconds + $total}]
        }
        if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical all]} {
            set overflow $all
        }
    }
    close $channel
}
puts $out [format "run_time_s %.0f" $seconds]
if {$overflow ne ""} {
    puts $out "overflow $overflow"
}

if {[info exists ::env(REPORT_DRC)] && [file exists $::env(REPORT_DRC)]} {
    set channel [open $::env(REPORT_DRC)]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts $out "router_violations $violations"
}
close $out
