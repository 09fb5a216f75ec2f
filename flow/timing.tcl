# ============================================================================
# timing.tcl  Libraries, modes and scenes for the stages after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib [concat $slow_lib_files $fast_lib_files] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------
# Shift is a mode of its own, so that hold is repaired on the scan paths that
# the functional case analysis cuts.
read_sdc -mode func  $sdc_file
read_sdc -mode shift $shift_sdc_file

foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_lib_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_lib_files
}
set scenes {func_slow func_fast shift_slow shift_fast}

source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# Repair keeps more hold in hand at the bank clock pins than the constraints
# ask, because sign-off's fast extraction clocks the banks later than the
# flow's own. Sign-off reads the constraints without it.
proc hold_bank_margin {} {
    set bank_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK"]
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold $::bank_hold_uncertainty $bank_clocks
    }
    set_mode func
}

# Design, setup and hold repair on the parasitics at hand, then legalization
proc repair_and_legalize {} {
    repair_design -slew_margin $::slew_margin
    repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap
    # Setup repair can leave a new buffer on a long net over the limit
    repair_design -slew_margin $::slew_margin
    repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
    detailed_placement
    check_placement
}

# Slack of every scene, hold rows first, to the log or appended to a file
proc report_scene_slack {{file ""}} {
    foreach scene $::scenes {
        if {$file eq ""} {
            puts "scene $scene"
            report_check_types -scenes $scene -max_delay -min_delay -format slack_only
        } else {
            set channel [open $file a]
            puts $channel "scene $scene"
            close $channel
            report_check_types -scenes $scene -max_delay -min_delay -format slack_only >> $file
        }
    }
}
