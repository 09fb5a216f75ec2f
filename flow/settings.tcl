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
set place_density         0.60
set place_seed            1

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
set spare_margin          15.0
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
# The kit's fanout limit of 8 holds on clock nets too
set cts_cluster_size      8
set cts_cluster_diameter  60.0
set cts_max_skew          0.35
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set setup_margin          0.05
# Slew is repaired to 20% below the limit, because sign-off's extraction reads
# slews about 14% higher than the flow's (run eco_1)
set slew_margin           20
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
# Metal-only change on the spare cells
# ----------------------------------------------------------------------------
# Release 1.1's fanout limit and planned reach hold for every net that the
# change touches, and a load beyond the reach gets a group buffer
set metal_fanout          8
set metal_reach           $spare_reach
set metal_buffer          sg13g2_buf_2
# The placement's estimate read the change's routed nets' slew 1.3 to 1.6
# times too high (run metal_4), so group buffers go first to the nets whose
# estimate passes this, and the routed pass below gives those left to the
# nets that the extraction still finds over its target. Handing out every
# buffer in the routed pass instead let the scan enable and reset branches
# take the buffers by the register port first, and the worst net rose from
# 0.86 to 0.93 ns (run metal_4).
set metal_slew_target     0.9
# A clock, reset or scan enable net takes a new load only while its slew is
# well inside the limit
set metal_local_slew      0.5
set metal_buffer_rounds   40
# A buffer takes a long net's new loads where it lies within the reach of
# the net's driver
set metal_buffer_reach    $spare_reach
set metal_improve_passes  20
# Hold at the inputs that the change joins, with the margin of the base flow
set metal_hold_margin     $hold_margin
set metal_hold_rounds     3
# Hold cells lie within the planned reach, since a longer wire to them slows
# the net that they tap
set metal_hold_reach      $spare_reach
# Scan links within reach of a group are weighed by their clocks, those
# within the near distance first; the next flop's clock must come this much
# before the new flops' clock
set metal_link_reach      $spare_reach
set metal_link_near       120.0
set metal_link_margin     0.0
# The new flops are aimed this far above the earliest of release 1.1's
# clk_core sinks, near their mean, with up to this many pairs of inverting
# spares behind each gate. The pairs come from the gate's own group, because
# a pair further off slowed a clock edge to 0.25 ns at the typical corner
# against sign-off's 0.15 ns.
set metal_clock_offset    0.15
set metal_clock_pairs     3
set metal_clock_reach     40.0
# Routed delays in the flow's extraction of release 1.2's layouts (run
# signoff_9): clock to gated clock of a spare gate with two flops 0.16 to
# 0.21 ns, and a pair of inverting spares 0.20 to 0.21 ns. A pair costs as
# much as this much distance from the aim.
set metal_gate_delay      0.19
set metal_pair_delay      0.20
set metal_pair_cost       0.02
# A gate's wire on a clock tap delays the tap's driver by this much per um
# of wire from the tap's nearest pin, and the gate's own delay grows by this
# share of it with the slower edge (run metal_4: a buf_2 leaf came 0.12 ns
# later with 490 um to one gate and 0.19 ns with 908 um to three). One gate
# takes a tap, and the wire's delay counts against a tap.
set metal_tap_wire_delay {
    sg13g2_buf_1   0.00040
    sg13g2_buf_2   0.00024
    sg13g2_buf_4   0.00012
    sg13g2_buf_8   0.00005
    sg13g2_buf_16  0.00002
    default        0.00024
}
set metal_gate_slew_share 0.3
# The prediction aims this much early, since the routed measurement can add
# a pair but not take one away
set metal_clock_early     0.05
# A tap that would clock the new flops later than this before release 1.1's
# latest sink is taken only where no other serves
set metal_clock_late      0.05
# Rounds of measuring the routed arrival and adding pairs
set metal_clock_rounds    2
# A gate may take a tap this far off, whose strong buffer drives the longer
# branch, to find one that brings its flops into the window
set metal_tap_reach       500.0
# Reach of each driver in um: the load at which its slowest output edge
# reaches the slew target in the slow library (input slew 0.33 ns), less
# 8 fF of pins, at the 0.165 fF/um of routed wire that sign-off extracts.
# Routes run about 15% longer than the pins' span.
set metal_drive_reach {
    sg13g2_buf_2     1090
    sg13g2_and2_2    1083
    sg13g2_sdfrbpq_1  518
    sg13g2_inv_1      515
    sg13g2_nand2_1    332
    sg13g2_nor2_1     223
    sg13g2_xnor2_1    215
    sg13g2_a21oi_1    216
    sg13g2_a22oi_1    206
    sg13g2_o21ai_1    174
    sg13g2_nand3_1    204
    sg13g2_nand4_1    135
    default           200
}
set metal_route_factor    0.85
set metal_reach_penalty   10.0
# Routed slew target of a touched net in the flow's extraction, which read
# 0.89 to 0.93 of sign-off's on the change's nets (runs signoff_9 and
# metal_4): about 0.75 ns at sign-off, under the 0.80 ns asked of the
# change. A pair of inverting spares mends a driver whose reach is below
# this share of an inverter's.
set metal_routed_slew     0.68
set metal_slew_rounds     5
set metal_pair_gain       0.8
# The change's nets whose pins span more than this are routed with twice
# the spacing on every layer, which leaves the neighbouring tracks free: on
# the long nets of weak spare drivers much of the load was coupling to
# neighbours, and the worst routed slew of the base's change fell from 0.89
# to 0.79 ns in the flow's extraction (run metal_4)
set metal_spaced_span     200.0
set metal_spaced_rule     *2
