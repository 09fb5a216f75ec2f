# ============================================================================
# place.tcl  Placement with scan stitching and design repair
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
read_db $results_dir/floorplan.odb
foreach lib $slow_lib_files {
    read_liberty $lib
}
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -random_seed $place_seed
write_db  $results_dir/global_place.odb
write_def $results_dir/global_place.def

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
scan_stitch_chains
write_verilog $results_dir/scan.v

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
buffer_ports
global_placement -timing_driven -skip_initial_place -density $place_density \
    -random_seed $place_seed

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
estimate_parasitics -placement
# The scan enable sits under case analysis in the functional constraints, and
# still needs its buffer tree.
repair_design -case_ports
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      $results_dir/place.odb
write_def     $results_dir/place.def
write_verilog $results_dir/place.v
