# ============================================================================
# idle_power.tcl  Power of one activity window at the slow corner
# ============================================================================
source [file join [file dirname [info script]] load_layout.tcl]

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
read_saif -scope linlithgow_bf_tb/dut $::env(CHECK_SAIF)
report_power -digits 6
