# ============================================================================
# spef_join.tcl : Top and tile parasitics joined at the tile pins
# ============================================================================

# ----------------------------------------------------------------------------
# Parasitic files
# ----------------------------------------------------------------------------

# The SPEF header, the name map and the nets, each net as the lines of its
# connection, capacitance and resistance sections
proc read_parasitics {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel

    set header {}
    set names  {}
    set nets   {}
    set section header
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        set first [lindex $words 0]
        switch -- $first {
            *NAME_MAP { set section map; continue }
            *PORTS    { set section ports; continue }
            *D_NET    {
                set section conn
                set net [lindex $words 1]
                set body {conn {} cap {} res {}}
                continue
            }
            *CONN     { continue }
            *CAP      { set section cap; continue }
            *RES      { set section res; continue }
            *END      {
                set section none
                dict set nets $net $body
                continue
            }
        }
        if {$first eq ""} continue
        switch -- $section {
            header { lappend header $line }
            map    { dict set names $first [lindex $words 1] }
            conn - cap - res { dict lappend body $section $words }
        }
    }
    return [list $header $names $nets]
}

proc spef_units {header} {
    lsearch -all -inline -regexp $header {^\*(T|C|R|L)_UNIT|^\*(DIVIDER|DELIMITER|BUS_DELIMITER)}
}

# A name of the file as the top sees it, with the map resolved and the tile
# instance put in front of names inside a tile
proc resolve {names name prefix} {
    if {[dict exists $names $name]} {
        set name [dict get $names $name]
    }
    if {$prefix ne ""} {
        set name $prefix/$name
    }
    return $name
}

# A node is a port, an instance pin or a net's inner node. A tile's port
# becomes the pin of its instance.
proc resolve_node {names node prefix} {
    set at [string first : $node]
    if {$at < 0} {
        return [expr {$prefix eq "" ? $node : "${prefix}:$node"}]
    }
    set name [string range $node 0 $at-1]
    return "[resolve $names $name $prefix][string range $node $at end]"
}

# ----------------------------------------------------------------------------
# Nets across the tile boundary
# ----------------------------------------------------------------------------

# A net that crosses into a tile is two nets in the two files. With
# read_spef -path the tile's half is annotated on the inner net, which the
# delay calculation never looks at, since it takes the top net's network.
# Each such net is therefore written again as one network, the top's half
# and every tile half joined at the tile pin, and read after the others.
proc join_boundary {top_path tile_path tiles joined} {
    lassign [read_parasitics $top_path] top_header top_names top_nets
    lassign [read_parasitics $tile_path] tile_header tile_names tile_nets
    if {[spef_units $top_header] ne [spef_units $tile_header]} {
        error "units of $top_path and $tile_path differ"
    }

    # Tile nets by the port they reach
    set port_nets {}
    dict for {net body} $tile_nets {
        set ports [lsearch -all -inline -exact -index 0 [dict get $body conn] *P]
        if {[llength $ports] > 1} {
            error "tile net [resolve $tile_names $net {}] reaches [llength $ports] ports"
        }
        if {[llength $ports]} {
            dict set port_nets [lindex $ports 0 1] $body
        }
    }

    set out [open $joined w]
    foreach line $top_header {
        if {![string match {\*PORTS*} $line]} {
            puts $out $line
        }
    }
    set count 0
    dict for {net body} $top_nets {
        set halves {}
        foreach conn [dict get $body conn] {
            if {[lindex $conn 0] ne "*I"} continue
            set node [resolve_node $top_names [lindex $conn 1] ""]
            set at [string first : $node]
            set instance [string range $node 0 $at-1]
            if {$instance in $tiles} {
                set port [string range $node $at+1 end]
                if {![dict exists $port_nets $port]} {
                    error "no net at tile port $port in $tile_path"
                }
                lappend halves $instance [dict get $port_nets $port]
            }
        }
        if {![llength $halves]} continue
        incr count

        set parts [list "" $top_names $body]
        foreach {instance half} $halves {
            lappend parts $instance $tile_names $half
        }
        set conn {}
        set cap  {}
        set res  {}
        set total 0.0
        foreach {prefix names part} $parts {
            foreach words [dict get $part conn] {
                if {[lindex $words 0] ne "*P" || $prefix eq ""} {
                    lappend conn [lreplace $words 1 1 [resolve_node $names [lindex $words 1] $prefix]]
                }
            }
            foreach words [dict get $part cap] {
                set nodes [lmap node [lrange $words 1 end-1] { resolve_node $names $node $prefix }]
                lappend cap [list {*}$nodes [lindex $words end]]
                set total [expr {$total + [lindex $words end]}]
            }
            foreach words [dict get $part res] {
                set nodes [lmap node [lrange $words 1 end-1] { resolve_node $names $node $prefix }]
                lappend res [list {*}$nodes [lindex $words end]]
            }
        }
        puts $out "\n*D_NET [resolve $top_names $net {}] $total\n*CONN"
        foreach words $conn { puts $out [join $words] }
        puts $out *CAP
        set index 0
        foreach words $cap { puts $out "[incr index] [join $words]" }
        puts $out *RES
        set index 0
        foreach words $res { puts $out "[incr index] [join $words]" }
        puts $out *END
    }
    close $out
    return $count
}
