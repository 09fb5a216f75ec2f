# ============================================================================
# load_layout.tcl  Final layout at the slow corner for the checks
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

# Extracted parasitics when a SPEF is given, else estimates from placement
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics extracted
} else {
    source $rc_file
    set_routing_layers -signal $signal_layers
    estimate_parasitics -placement
    set parasitics estimated
}
