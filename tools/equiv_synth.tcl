# ============================================================================
# equiv_synth.tcl : Synthesis again, keeping stages for eqcheck
# ============================================================================

# The flow's own script runs unchanged, with -stages added to its synthesize
# call. The stages do not change the netlist, which equiv.mk compares with
# the flow's.
rename synthesize flow_synthesize

proc synthesize {args} {
    flow_synthesize {*}$args -stages $::env(EQUIV_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
