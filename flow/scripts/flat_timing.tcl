# ============================================================================
# flat_timing.tcl : Routed top and tiles timed flat, one corner
# ============================================================================

# One corner and one mode a session. The tiles enter as their routed
# netlists and parasitics, so clock figures count every register of the
# block. The figures go to a file of name and value lines; the paths go
# beside it.
set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set clock   $::env(FLAT_CLOCK)
set tile    $::env(FLAT_TILE)
set summary $::env(FLAT_SUMMARY)
set details [file rootname $summary].rpt
set joined  [file rootname $summary]_boundary.spef

foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set tiles [lsort [lmap cell [get_cells -filter "ref_name == $tile" *] { get_full_name $cell }]]
if {![llength $tiles]} {
    error "no instance of $tile in $::env(FLAT_TOP)"
}

source [file join [file dirname [info script]] spef_join.tcl]

read_spef $::env(FLAT_TOP_SPEF)
foreach instance $tiles {
    read_spef -path $instance $::env(FLAT_TILE_SPEF)
}
set boundary_nets [join_boundary $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF) $tiles $joined]
read_spef $joined
file delete $joined

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port delays count from the mean latency of all registers of the block,
# the tiles' included
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Open clock gates
# The timer disables the clock arc of an integrated clock gate whose enable
# or test enable is held at 1 by case analysis, which stops the clock of
# every register behind it (in shift, all node gates and the session's tile
# gates). Those enables are set to unknown, as a gate that is not held
# passes the clock. Gates held off keep their constant.
# All values are read before the first is set, since each change starts
# the constant propagation afresh.
set held {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ $::env(FLAT_CLOCK_GATES)"] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq $::env(FLAT_GATE_CLOCK_PIN)} continue
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            lappend held $pin
        }
    }
}
set opened [llength $held]
if {$opened} {
    suppress_msg 1521
    set_logic_dc $held
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc figure {command} {
    with_output_to_variable text $command
    lindex [string trim $text] end
}

set out [open $summary w]
puts $out "corner $corner"
puts $out "mode $mode"
if {[info exists ::env(SCAN_SESSION)] && $::env(SCAN_SESSION) ne ""} {
    puts $out "session $::env(SCAN_SESSION)"
}
puts $out "tiles [llength $tiles]"
puts $out "boundary_nets $boundary_nets"
puts $out "opened_gates $opened"

# Drivers without parasitics, leaving out outputs that drive nothing (the
# adders' spare carry outputs)
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text]} {
    error "no annotation report"
}
set missing 0
foreach line [lrange [split $text \n] 1 end] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        incr missing
    }
}
puts $out "unannotated_drivers $missing"
puts $out "setup_wns [figure {report_worst_slack -max -digits 1}]"
puts $out "setup_tns [figure {report_tns -max -digits 1}]"
puts $out "hold_wns [figure {report_worst_slack -min -digits 1}]"
puts $out "hold_tns [figure {report_tns -min -digits 1}]"

# Worst endpoints, one path each
foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 4] {
        puts $out [format "%s_path %.1f %s %s" $side [get_property $end slack] \
            [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    }
}

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $details
report_checks -path_delay min -group_path_count 5 -digits 1 >> $details

# ----------------------------------------------------------------------------
# Clock latency and skew
# ----------------------------------------------------------------------------

# Each register's latency is the mean of its early and late arrival, as
# the port budgets take it. The late arrival is kept for the worst case.
# Clock gates are no sinks of the tree.
proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    list [expr {($early + $late) / 2}] $late
}

proc spread {times} {
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

set clock [get_clocks $clock]
set name  [get_name $clock]
set times {}
set lates {}
set group {}
foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    lassign [arrival $pin $clock] time late
    if {$time eq ""} continue
    lappend times $time
    lappend lates $late
    set instance [lindex [split [get_full_name $pin] /] 0]
    if {$instance in $tiles} {
        dict lappend group $instance $time
    }
}

puts $out "clock $name"
puts $out "registers [llength $times]"
if {[llength $times]} {
    lassign [spread $times] low high
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "insertion %.1f %.1f %.1f" $low $mean $high]
    puts $out [format "insertion_late_max %.1f" [tcl::mathfunc::max {*}$lates]]
    puts $out [format "skew %.1f" [expr {$high - $low}]]
}

# A tile's clock pin counts at the first cells that its port reaches
# inside, so the wire from the pin to them falls to the top.
foreach instance $tiles {
    set count [expr {[dict exists $group $instance] ? [llength [dict get $group $instance]] : 0}]
    puts $out "tile_registers $instance $count"
    if {!$count} continue
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/$::env(FLAT_TILE_CLOCK)]] {
        if {[get_property $pin direction] ne "input"} continue
        set time [lindex [arrival $pin $clock] 0]
        if {$time ne ""} {
            lappend entry $time
        }
    }
    lassign [spread [dict get $group $instance]] low high
    if {[llength $entry]} {
        set pin_time [tcl::mathfunc::min {*}$entry]
        puts $out [format "tile_pin %s %.1f" $instance $pin_time]
        puts $out [format "tile_insertion %s %.1f %.1f" $instance [expr {$low - $pin_time}] [expr {$high - $pin_time}]]
    }
    puts $out [format "tile_skew %s %.1f" $instance [expr {$high - $low}]]
}
close $out
