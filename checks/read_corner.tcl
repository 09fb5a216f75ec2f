# ============================================================================
# read_corner.tcl  Layout with one corner's Liberty and parasitics
# ============================================================================
source [file join [file dirname [info script]] .. flow settings.tcl]

proc read_corner {corner def_file} {
    global lef_files platform_dir sram_dir bank_master
    foreach lef $lef_files {
        read_lef $lef
    }
    read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
    read_liberty $sram_dir/lib/${bank_master}_$corner.lib
    read_def $def_file
}

# Extracted parasitics when a SPEF is given, else estimates from placement
proc read_parasitics {spef_file} {
    global rc_file signal_layers
    if {$spef_file ne ""} {
        read_spef $spef_file
    } else {
        source $rc_file
        set_routing_layers -signal $signal_layers
        estimate_parasitics -placement
    }
}
