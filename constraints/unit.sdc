# ============================================================================
# unit.sdc  One unit cut from the block, placed alone
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 8.333 [get_ports clk_core]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.04 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode and limits
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
set_max_transition 1.2 [current_design]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The clock's driver is set last, so that it replaces the data inputs' one
set clock_ports [get_ports clk_core]
set data_inputs [all_inputs]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Neighbouring units
# ----------------------------------------------------------------------------

# Every boundary signal of the block's datapath units leaves or enters a
# register, so a clock-to-output delay and a short wire are allowed each way
set_input_delay  1.0 -clock clk_core [all_inputs -no_clocks]
set_output_delay 1.0 -clock clk_core [all_outputs]
