# ===========================================================================
# input_arcs.tcl : Setup and hold at block inputs, timed alone
# ===========================================================================

# Prints, for each listed input, the setup and hold requirement against the
# clock pin that a timing view of the block must give, at each pair of clock
# and data transitions. The block is timed alone from its routed netlist,
# SPEF and view SDC, with the clock port at zero source latency and no
# uncertainty, which is how a view's check arcs count.
foreach library $::env(ARC_LIBS) {
    read_liberty $library
}
read_verilog $::env(ARC_NETLIST)
link_design $::env(ARC_CELL)
read_spef $::env(ARC_SPEF)
read_sdc $::env(ARC_SDC)

set clock_port [get_ports $::env(ARC_CLOCK)]
set clock      [get_clocks $::env(ARC_CLOCK)]
set period     [get_property $clock period]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock

# Each input a path of its own, from the clock edge at zero
set inputs [get_ports $::env(ARC_PINS)]
foreach input $inputs {
    set_input_delay 0 -clock $clock $input
}

foreach clock_slew $::env(ARC_CLOCK_SLEWS) {
    set_input_transition $clock_slew $clock_port
    foreach data_slew $::env(ARC_DATA_SLEWS) {
        set_input_transition $data_slew $inputs
        foreach input $inputs {
            set name [get_full_name $input]
            foreach edge {rise fall} {
                foreach {check delay} {setup max hold min} {
                    set ends [find_timing_paths -${edge}_from $input -path_delay $delay \
                                  -group_path_count 1 -endpoint_path_count 1]
                    if {![llength $ends]} {
                        puts "@@ arc $name $edge $check $clock_slew $data_slew none"
                        continue
                    }
                    set slack [get_property [lindex $ends 0] slack]
                    set arc [expr {$check eq "setup" ? $period - $slack : -$slack}]
                    set end [get_full_name [get_property [lindex $ends 0] endpoint]]
                    puts [format "@@ arc %s %s %s %s %s %.2f %s" $name $edge $check $clock_slew $data_slew $arc $end]
                }
            }
        }
    }
}
puts "@@ done"
