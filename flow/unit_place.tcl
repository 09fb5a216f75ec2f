# ============================================================================
# unit_place.tcl  Placement and clock tree of one unit alone
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $thread_count
set unit_dir $::env(UNIT_DIR)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $slow_lib_files {
    read_liberty $lib
}
read_verilog $netlist
link_design unit_boundary
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use

# The block's flops are scan flops, whose data pins load the logic more
scan_swap_flops

# Without chains each scan data pin takes its own flop's output, which loads
# it as a chain would. An open pin got a guessed activity in the power
# script, which doubled the flops' data power.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    set output [$inst findITerm Q]
    if {$scan_data ne "NULL" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        $scan_data connect [$output getNet]
    }
}

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
initialize_floorplan -site $site_name -utilization [expr {100 * $core_utilization}] -aspect_ratio 1.0 \
    -core_space 10.0
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set_routing_layers -signal $signal_layers
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

global_placement -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
clock_tree_synthesis {*}[clock_tree_options] -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter
detailed_placement

set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_latency -clock clk_core
report_checks -path_delay max -format summary
report_design_area

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_def $unit_dir/unit.def
write_verilog $unit_dir/unit.v
puts "unit place: written"
