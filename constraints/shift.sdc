# ============================================================================
# shift.sdc  Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester shifts both domains at 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cfg  -period 40.0 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.25 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold  0.04 [get_clocks {clk_core clk_cfg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan flops and clock gates take the scan path, and the reset synchronizers
# pass the reset pins straight through
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while the chains shift, since a reset
# would clear the chain contents
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n}]

# ----------------------------------------------------------------------------
# Derates and limits
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_transition 1.2 [current_design]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clock_ports [get_ports {clk_core clk_cfg}]
set data_inputs [get_ports {rst_* spec_* det_ready cfg_req cfg_write cfg_addr* cfg_wdata* scan_en scan_in* test_mode}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge  [at_mean_arrival clk_cfg]

# ----------------------------------------------------------------------------
# clk_core: spectra, detections, eight scan chains and test pins
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {spec_* det_ready rst_core_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {det_valid det_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_edge -max 16.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0  $core_inputs
set_output_delay {*}$core_edge -max 16.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0  $core_outputs

# ----------------------------------------------------------------------------
# clk_cfg: register port and its scan chain
# ----------------------------------------------------------------------------

set cfg_inputs  [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* rst_cfg_n scan_in[8]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata* scan_out[8]}]

set_input_delay  {*}$cfg_edge -max 16.0 $cfg_inputs
set_input_delay  {*}$cfg_edge -min 0.0  $cfg_inputs
set_output_delay {*}$cfg_edge -max 16.0 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0.0  $cfg_outputs

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_cfg
# ----------------------------------------------------------------------------

# No chain crosses between the domains, and the register bridge does not move
# while shifting. Its crossings keep the functional bound of the grade, below
# one clk_core period, so that the two trees' latencies are not padded out as
# hold.
if {[info exists ::env(CLK_CORE_PERIOD)] && $::env(CLK_CORE_PERIOD) ne ""} {
    set core_bound [expr {floor($::env(CLK_CORE_PERIOD))}]
} else {
    set core_bound 8.0
}
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Acknowledge level and read data on the way back
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
