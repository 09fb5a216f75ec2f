# ============================================================================
# settings.tcl  Layout flow settings by stage
# ============================================================================

# Read an environment override or take the default
proc flow_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Options that only the layout tool in use takes come from its hook file,
# which the make include names; without one, OpenROAD's own options serve
proc clock_tree_options {} {
    return {}
}
set layout_hooks [flow_setting LAYOUT_HOOKS ""]
if {$layout_hooks ne ""} {
    source $layout_hooks
}

# ----------------------------------------------------------------------------
# Design and results
# ----------------------------------------------------------------------------
set design_name   linlithgow_bf
set project_root  [file normalize [file join [file dirname [info script]] ..]]
set netlist       [flow_setting SYNTH_NETLIST $project_root/build/synth/$design_name.v]
set sdc_file      [flow_setting SDC_FILE      $project_root/constraints/func.sdc]
set results_dir   [flow_setting RESULTS_DIR   $project_root/build/flow]
set thread_count  [flow_setting FLOW_THREADS  4]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master   RM_IHPSG13_1P_512x32_c2_bm_bist

set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $sram_dir/lef/$bank_master.lef]
set slow_lib_files [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib]
set rc_file       $platform_dir/setRC.tcl

set site_name     CoreSite
set dont_use      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilization  0.53
set core_aspect       1.4
# Release 2.1 may add cells only while the floorplan stays at or below
# release 2.0.1's utilization, so that it moves toward 53% and not away
set core_utilization_ceiling 0.5394
# Release 2.0's power changes took the floorplan to 53.9% in the start's
# outline. Release 2.1's added cells are paid for by one more row and 22 more
# sites a row, which keep the die within its goal of 3,920,000 um2.
set core_size         {2316.48 1651.86}
# Margins keep the core on the site, row and track grids
set core_margin_x     10.08
set core_margin_y     11.34

# Bank array: north to south, with set letter, first bank and orientation
set bank_rows {
    {a 0 R0}
    {b 0 MX}
    {a 4 R0}
    {b 4 MX}
}
set west_column       200.0
set bank_spacing      20.0
set trunk_spacing     60.0
set channel_height    120.0
set tier_spacing      10.0
# Gaps east of each bank column and south of each bank row
set bank_column_gaps  [list $bank_spacing $trunk_spacing $bank_spacing 0]
set bank_row_gaps     [list $channel_height $tier_spacing $channel_height 0]
set macro_halo        5.0
set min_row_width     14.0

# Routing tracks on the cells' grid
set track_pitch_x     0.48
set track_pitch_y     0.42
set signal_layers     Metal2-Metal5
set bottom_signal_layer Metal2
set top_signal_layer  Metal5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_horizontal  Metal3
set pin_layer_vertical    Metal2
set pin_corner_keepout    20.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width            0.44
set strap_layer           TopMetal1
set strap_width           2.2
set strap_pitch           75.6
set strap_offset          13.6
set bank_stripe_layer     Metal5
set bank_stripe_width     2.0
set bank_stripe_pitch     20.0
set bank_stripe_offset    5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_flop_swaps       {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_enable_port      scan_en
set scan_core_clock       clk_core
set scan_core_chains      8
set scan_cfg_clock        clk_cfg
set scan_cfg_chain        8
set scan_band_height      18.9
set scan_port_buffer      sg13g2_buf_2
set scan_enable_buffer    sg13g2_buf_4
set scan_enable_fanout    8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Denser placement shortens the data nets, whose switching and repair
# buffers took 16.5 and 6.7 mW of the workload's power (run power_3)
set place_density         0.65
set place_seed            1
# Fences of global placement: name, area (channels, or east for a strip of
# the east column beside the banks) and units by instance name
set place_fences          {}
set place_fence_rounds    3
set place_east_width      150.0
# Logic levels between a bank output and its capture register
set capture_select_levels 0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One group: the design's scan flop with reset, its clock gate and its
# commonest functions, with a buffer to drive a long fix net. The plan's
# figures are in the specification's floorplan section.
set spare_prefix          spare_
set spare_cells {
    sg13g2_sdfrbpq_1 2
    sg13g2_slgcp_1   1
    sg13g2_o21ai_1   1
    sg13g2_a22oi_1   1
    sg13g2_nand2_1   2
    sg13g2_nor2_1    1
    sg13g2_inv_1     2
    sg13g2_xnor2_1   1
    sg13g2_a21oi_1   1
    sg13g2_buf_2     1
}
# Every spare input is tied low but the clock gate's clock, which is a sink of
# the clk_core tree. Spare flops keep a tied clock until a fix moves them to
# their group's gated clock.
set spare_tie_cell        {sg13g2_tielo L_LO}
set spare_clock_gate      {sg13g2_slgcp_1 CLK}
set spare_clock_port      clk_core
set spare_tie_fanout      8
set spare_group_rows      3
# Manhattan distance from any logic cell to the centre of a group; groups are
# placed for the reach less the margin, which legalization may take
set spare_reach           250.0
# Free rows are sampled this far apart along and across the rows
set spare_row_sample      40.0
set spare_margin          20.0
# Rows beside a bank's pin edge stay clear
set spare_pin_clearance   20.0
set spare_search_step     4.8

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_path_count     10

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------
# The base layout is optimized for the 135 MHz grade, so that it also meets
# 120 MHz, and the stepping's ECO for 120 MHz. The constraints take the
# period from CLK_CORE_PERIOD, which a check or view may set for its grade.
set layout_clock_period   7.407
set eco_clock_period      8.333
if {![info exists ::env(CLK_CORE_PERIOD)] || $::env(CLK_CORE_PERIOD) eq ""} {
    set ::env(CLK_CORE_PERIOD) $layout_clock_period
}
set fast_lib_files [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib]
set shift_sdc_file [flow_setting SHIFT_SDC_FILE $project_root/constraints/shift.sdc]

# ----------------------------------------------------------------------------
# Constant nets
# ----------------------------------------------------------------------------
# Value, cell and output pin
set tie_cells {
    1 sg13g2_tiehi L_HI
    0 sg13g2_tielo L_LO
}
set tie_fanout            8
set tie_tile              40.0
set held_ports            {scan_en test_mode}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too. Leaf clusters of up
# to 150 um fill to 8 sinks: at 60 um the leaves held 4.2 sinks on average,
# and 1,732 leaf buffers took 7.8 mW of the workload's power (run power_1).
set cts_cluster_size      8
# No step after the tree may hang more loads than the limit on a clock net
set clock_fanout_limit    8
set cts_cluster_diameter  150.0
set cts_max_skew          0.35
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Bank clock pins run this far ahead of their capture registers, so that
# the bank read at 135 MHz gains about 0.2 ns. The placement sees it as a
# latency on the bank clock pins; after the tree, each pair's leaf buffer is
# sized up and moved up the tree until the offset is met on the placement's
# estimates (run grade_2).
set bank_clock_offset     [flow_setting BANK_CLOCK_OFFSET 0.25]
# Leaf buffer sizes of the bank pairs, weakest first
set bank_leaf_buffers     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set bank_lead_rounds      2
# Offsets beyond the planned one by more than this are trimmed
set bank_offset_tolerance 0.08
# Banks come at most this far ahead of the latest register on the
# placement's estimates, which leaves 0.15 ns of the skew limit for routing
# and extraction; the gated branches' latest registers vary by about 0.1 ns
# from one tree to the next, and so does the skew (run grade_2), and with the
# fanout limit on the lead the extraction moved the latest sink 0.085 ns
# later and a bank 0.055 ns earlier than the estimates (run wide_2)
set bank_skew_budget      [flow_setting BANK_SKEW_BUDGET 0.45]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set setup_margin          0.05
# Slew is repaired to 20% below the limit, because sign-off's extraction reads
# slews about 14% higher than the flow's (run eco_1)
set slew_margin           20
# The repair on the routed nets, held trees included, reads the layout's own
# extraction against the same limit
set route_slew_margin     20
# Hold into the banks loses about 70 ps at the fast corner between the global
# and the detailed route here, and sign-off's extraction clocks the banks
# later again, which takes up to 70 ps more
set hold_margin           0.14
set hold_buffer_percent   10
# Hold uncertainty at the bank clock pins during repair: the constraints' 40 ps
# and the 70 ps that sign-off's extraction adds there
set bank_hold_uncertainty 0.11

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_layer_adjustments {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}
set antenna_cell          sg13g2_antennanp
set antenna_margin        10
set route_seed            1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# Decap cells break the Metal1 rules beside some cells, so only fillers go in
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules      $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Automotive stepping ECO
# ----------------------------------------------------------------------------
set eco_sdc_file          [flow_setting ECO_SDC_FILE $project_root/constraints/eco.sdc]
# Slew is repaired to 25% below the stepping's 0.9 ns, because sign-off's
# extraction reads the worst base pin 14% slower than the flow's
set eco_slew_margin         25
set eco_hold_margin         0.0
set eco_hold_buffer_percent 3
set eco_repair_rounds       4

# ----------------------------------------------------------------------------
# Derivative
# ----------------------------------------------------------------------------
# A derivative's own settings file changes what differs from the above
set variant_settings [flow_setting FLOW_VARIANT_SETTINGS ""]
if {$variant_settings ne ""} {
    source $variant_settings
}
