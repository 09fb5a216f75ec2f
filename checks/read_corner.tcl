# ============================================================================
# read_corner.tcl  Routed layout with one corner's Liberty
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
