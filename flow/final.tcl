# ============================================================================
# final.tcl  Extraction, final reports and hand-off views
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set report_dir $results_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
read_db $results_dir/route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] path_groups.tcl]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/final.spef
read_spef  $results_dir/final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set timing_report $report_dir/final_timing.rpt
file delete $timing_report
report_scene_slack
report_scene_slack $timing_report
foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count $report_path_count \
        -sort_by_slack -fields {slew cap fanout} -digits 3 >> $timing_report
    report_checks -path_delay min -scenes $scene -group_path_count $report_path_count \
        -sort_by_slack -fields {slew cap fanout} -digits 3 >> $timing_report
}

report_path_groups 1.0 $report_dir/final_path_groups.rpt

set clock_report $report_dir/final_clock.rpt
report_clock_latency -clocks clk_core -scenes func_slow
report_clock_skew    -clocks clk_core -scenes func_slow
report_clock_latency -scenes func_slow > $clock_report
report_clock_skew    -scenes func_slow >> $clock_report

set limit_report $report_dir/final_limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limit_report

report_design_area
report_design_area > $report_dir/final_area.rpt
check_antennas -report_file $report_dir/final_antenna.rpt
puts "final: reports in $report_dir"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog $results_dir/final.v
