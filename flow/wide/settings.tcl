# ============================================================================
# settings.tcl  Wide-bank derivative settings over the base's
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set bank_master   RM_IHPSG13_1P_256x64_c2_bm_bist

set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $sram_dir/lef/$bank_master.lef]
set slow_lib_files [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib]
set fast_lib_files [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core follows the synthesized cell area at 53% and 1.4:1
set core_size         {}
set core_utilization_ceiling 0.535

# Eight rows of two banks, north to south, pins of each row pair facing
# their channel
set bank_rows {
    {a 0 R0}
    {b 0 MX}
    {a 2 R0}
    {b 2 MX}
    {a 4 R0}
    {b 4 MX}
    {a 6 R0}
    {b 6 MX}
}
set bank_column_gaps  [list $bank_spacing 0]
set bank_row_gaps     [list $channel_height $tier_spacing $channel_height $tier_spacing \
                           $channel_height $tier_spacing $channel_height 0]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Only the write, read request and bank logic stands in the channels, where
# the read rotator and the FFT had overflowed the middle channel. The read
# rotator stands in the east column beside the channels' ends (run wide_1).
set place_fences {
    {channels channels {u_spectra_writer* u_write_rotator* u_frame_reader* gen_bank*}}
    {reader   east     {u_read_rotator*}}
}
# Each capture register stands behind a select of two DOUT bits, which
# synthesis builds of two cells
set capture_select_levels 2

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The 256x64 read leaves time for a balanced tree
set bank_clock_offset 0.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Sign-off read the write path from the west column to the far channels
# 0.64 ns slower than the layout's own extraction, and slews on the long
# channel nets up to 1.87 ns where the layout saw them repaired (run wide_1)
set setup_margin          0.3
set slew_margin           30
# Fanout-two write data nets that span two bank rows (0.39 to 0.42 pF of
# wire) read 1.58 times the routed layout's slew at sign-off, which a margin
# of 37% or more covers (run wide_2)
set route_slew_margin     40
