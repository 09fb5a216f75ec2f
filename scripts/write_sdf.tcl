# ============================================================================
# write_sdf.tcl  Delays of the routed layout at one corner
# ============================================================================
source [file join [file dirname [info script]] .. checks read_corner.tcl]
read_corner $::env(SDF_CORNER) $::env(SDF_DEF)

# The constraints give the ports' drivers and loads, and propagated clocks
set clock_tree_built 1
read_sdc $sdc_file

read_parasitics $::env(SDF_SPEF)

report_clock_min_period
report_clock_latency -clock [all_clocks]
report_checks -path_delay min_max -format summary
write_sdf -divider . -digits 4 $::env(SDF_FILE)
puts "sdf: written"
