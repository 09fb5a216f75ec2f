# ============================================================================
# synth.tcl  Synthesis of the beamformer at the slow corner
# ============================================================================

lassign $argv out_dir interpolators sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The wide-bank derivative names its own bank macro
set bank_macro RM_IHPSG13_1P_512x32_c2_bm_bist
if {[info exists ::env(BANK_MACRO)] && $::env(BANK_MACRO) ne ""} {
    set bank_macro $::env(BANK_MACRO)
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef       $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef       $kit/sg13g2_sram/lef/$bank_macro.lef

# The SRAM comes last, since the first Liberty sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${bank_macro}_slow_1p08V_125C.lib

# Barred as in the kit's own flow, which also keeps clock gates to the
# wrapper instances
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The release proof synthesizes a wrapper around the block instead
set top linlithgow_bf
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} {
    set top $::env(SYNTH_TOP)
}

# A part of the block for a proof between releases takes no parameter, and
# the release 1.2 side of such a proof is read with its define
set read_options {}
if {$interpolators ne ""} {
    lappend read_options -parameter INTERPOLATORS=$interpolators
}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend read_options -define $define
    }
}

# A composed proof leaves the units that it proves apart as black boxes
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) {
        lappend read_options -blackbox $module
    }
}
read_rtl -top $top {*}$read_options $rtl_files

# Every register of the source keeps its own cell, so that the sign-off RTL
# check and the equivalence check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in the cell names, for the count per unit. The count
# runs also keep the logic inside the unit borders, which costs about 3% of
# the cells but leaves none of a unit's logic at the top level.
if {[info exists ::env(KEEP_UNIT_BORDERS)] && $::env(KEEP_UNIT_BORDERS)} {
    set_keep_hierarchy -all
} else {
    set_keep_hierarchy -all -across
}

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                > $out_dir/synth_results.txt
report_cell_usage -flat       > $out_dir/synth_cells.txt
report_checks -path_count 20  > $out_dir/synth_paths.txt
