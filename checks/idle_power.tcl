# ============================================================================
# idle_power.tcl  Power of one activity window at the slow corner
# ============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $slow_lib_files {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

set clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $rc_file
    set_routing_layers -signal $signal_layers
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
read_saif -scope linlithgow_bf_tb/dut $::env(CHECK_SAIF)
report_power -digits 6
