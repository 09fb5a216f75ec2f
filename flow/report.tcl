# ============================================================================
# report.tcl  Placed timing and utilization reports
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set stage [flow_setting FLOW_STAGE place]
set report_dir $results_dir/reports
file mkdir $report_dir

read_db $results_dir/$stage.odb
foreach lib $slow_lib_files {
    read_liberty $lib
}
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------
set report_file $report_dir/${stage}_timing.rpt
report_worst_slack -max
report_tns
report_design_area
report_worst_slack -max > $report_file
report_tns >> $report_file
report_design_area >> $report_file
report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts "report: $report_file"
