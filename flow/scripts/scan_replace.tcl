# ============================================================================
# scan_replace.tcl : Swap registers for their scan twins
# ============================================================================

# SDFH has the QN function of DFFHQN while SE is low, so only SE and SI are
# new. The router's master swap refuses cells with more pins, so each flop is
# rebuilt under its own name and its nets are moved over.

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

utl::report "Scan flops: $swapped registers swapped for their scan twins"
