# ============================================================================
# route.tcl  Global route, repair, fillers and detailed route
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Clock tree database
# ----------------------------------------------------------------------------
read_db $results_dir/cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results_dir/congestion.rpt

estimate_parasitics -global_routing
report_scene_slack

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
repair_and_legalize

global_route -congestion_report_file $results_dir/congestion.rpt
estimate_parasitics -global_routing
report_scene_slack

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# Fillers go in before the detailed route, which then sees every Metal1 shape
filler_placement $fill_cells
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $results_dir/route_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer
check_antennas

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $results_dir/route.odb
write_def $results_dir/route.def
