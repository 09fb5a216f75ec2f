# ============================================================================
# cts.tcl  Clock trees, then setup and hold repair
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
read_db $results_dir/place.odb
source [file join [file dirname [info script]] timing.tcl]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# The tree is balanced without regard to the data paths. Timed, it clocked the
# banks 0.5 ns ahead of their input registers, which the skew limit counts.
clock_tree_synthesis -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew \
    -no_timing
detailed_placement

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc -mode func  $sdc_file
read_sdc -mode shift $shift_sdc_file

estimate_parasitics -placement
report_clock_latency -clocks clk_core -scenes func_slow
report_clock_skew -clocks clk_core -scenes func_slow
report_scene_slack

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

estimate_parasitics -placement
report_scene_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $results_dir/cts.odb
write_def $results_dir/cts.def
