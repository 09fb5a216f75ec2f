# ============================================================================
# func.sdc  Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The grade gives the clk_core period: 8.333 ns for the 120 MHz part, which
# is also the default, and 7.407 ns for the 135 MHz grade. Every bound below
# one clk_core period follows from it, rounded down to the whole nanosecond.
if {[info exists ::env(CLK_CORE_PERIOD)] && $::env(CLK_CORE_PERIOD) ne ""} {
    set core_period $::env(CLK_CORE_PERIOD)
} else {
    set core_period 8.333
}
set core_bound [expr {floor($core_period)}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period 40.0  [get_ports clk_cfg]

set_clock_uncertainty -setup 0.25 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold  0.04 [get_clocks {clk_core clk_cfg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and the reset bypass are off in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge  [at_mean_arrival clk_cfg]

# ----------------------------------------------------------------------------
# clk_core: spectra from the range FFT, west edge
# ----------------------------------------------------------------------------

set spectra [get_ports {spec_valid spec_chirp_start spec_pixel* spec_bin* spec_data*}]

set_input_delay {*}$core_edge -max 3.3 $spectra
set_input_delay {*}$core_edge -min 0.0 $spectra

# ----------------------------------------------------------------------------
# clk_core: detections to the point-cloud packer, east edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max 3.75 [get_ports det_ready]
set_input_delay  {*}$core_edge -min 0.0  [get_ports det_ready]
set_output_delay {*}$core_edge -max 3.75 [get_ports {det_valid det_data*}]
set_output_delay {*}$core_edge -min 0.0  [get_ports {det_valid det_data*}]

# ----------------------------------------------------------------------------
# clk_core: reset, test and scan pins, south edge
# ----------------------------------------------------------------------------

set core_test_inputs [get_ports {rst_core_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_edge -max 4.0 $core_test_inputs
set_input_delay  {*}$core_edge -min 0.0 $core_test_inputs
set_output_delay {*}$core_edge -max 4.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

# ----------------------------------------------------------------------------
# clk_cfg: register port, south edge
# ----------------------------------------------------------------------------

set cfg_inputs  [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]

set_input_delay  {*}$cfg_edge -max 20.0 $cfg_inputs
set_input_delay  {*}$cfg_edge -min 0.0  $cfg_inputs
set_output_delay {*}$cfg_edge -max 20.0 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0.0  $cfg_outputs

# ----------------------------------------------------------------------------
# clk_cfg: reset and scan pins, south edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$cfg_edge -max 4.0 [get_ports {rst_cfg_n scan_in[8]}]
set_input_delay  {*}$cfg_edge -min 0.0 [get_ports {rst_cfg_n scan_in[8]}]
set_output_delay {*}$cfg_edge -max 4.0 [get_ports scan_out[8]]
set_output_delay {*}$cfg_edge -min 0.0 [get_ports scan_out[8]]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and are released through synchronizers,
# so only a bound to the first stages remains. rst_cfg_n also reaches the
# clk_core half of the register bridge.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_cfg
# ----------------------------------------------------------------------------

# The register bridge passes its request and acknowledge levels through bit
# synchronizers, and its command and read data as buses that are held stable
# until the level has crossed. A bound below one clk_core period keeps the
# bus ahead of the level.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Acknowledge level and read data on the way back
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
