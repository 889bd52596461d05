# ============================================================================
# synth.tcl : gatesyn script for one level of the block
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs from tools.mk
# ----------------------------------------------------------------------------

set top        $env(SYNTH_TOP)
set sources    $env(SYNTH_FILES)
set sdc        $env(SYNTH_SDC)
set netlist    $env(SYNTH_NETLIST)
set reports    $env(SYNTH_REPORTS)
set threads    $env(SYNTH_THREADS)

file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner only. The first file sets the units (ps, fF).
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}

# Hardened blocks last, as timing views of their own
foreach library [expr {[info exists env(SYNTH_BLOCK_LIBS)] ? $env(SYNTH_BLOCK_LIBS) : {}}] {
    read_liberty $library
}

# DFFHQx4 has no scan twin, so every register must map to DFFHQN
set_dont_use $env(SYNTH_DONT_USE)

set_thread_count $threads

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Sign-off pairs registers with the RTL by name and stored value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Read and constrain
# ----------------------------------------------------------------------------

set blocks [expr {[info exists env(SYNTH_BLOCKS)] ? $env(SYNTH_BLOCKS) : {}}]
foreach block $blocks {
    read_rtl -blackbox $block
}
read_rtl -top $top {*}$sources

read_sdc -read_dir $env(SYNTH_SDC_DIR) $sdc

# ----------------------------------------------------------------------------
# Synthesize and write
# ----------------------------------------------------------------------------

synthesize -effort high

report_results                > $reports/results.txt
report_cell_usage -flat       > $reports/cell_usage.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20  > $reports/checks.txt

write_netlist -flat $netlist
