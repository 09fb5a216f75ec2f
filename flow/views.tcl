# ============================================================================
# views.tcl  Hand-off views of one revision
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set view_dir        $::env(VIEW_DIR)
set work_dir        $::env(VIEW_WORK_DIR)
set view_corner     [flow_setting VIEW_CORNER ""]
set extra_sdc_files [flow_setting EXTRA_SDC_FILES ""]
file mkdir $view_dir $work_dir

# Libraries and capacitance scale of each corner
set corners [dict create \
    slow_1p08V_125C [list $slow_lib_files 1.12] \
    fast_1p32V_m40C [list $fast_lib_files 0.88]]
set modes [dict create func $sdc_file shift $shift_sdc_file]

read_db $results_dir/final.odb
set ::clock_tree_built 1

# The shared views come first. Each corner's timing model then gets a session
# of its own, because with several corners loaded the fast model takes the
# slow clock-to-output delays.
if {$view_corner eq ""} {
    # ------------------------------------------------------------------------
    # Abstract
    # ------------------------------------------------------------------------
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------
    # The database holds the platform's via resistances, a tenth of the
    # technology LEF's. Sign-off extracts with the LEF's, so they are restored.
    set channel [open [lindex $lef_files 0]]
    set layer ""
    set restored {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer [[ord::get_db_tech] findLayer $name]
            set cut 0
        } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            $layer setResistance $ohms
            lappend restored [$layer getName] $ohms
        } elseif {[regexp {^END\s} $line]} {
            set layer ""
        }
    }
    close $channel
    if {[llength $restored] == 0} {
        error "views: no cut resistance in [lindex $lef_files 0]"
    }
    puts "views: cut resistances $restored"

    # The rules hold a single nominal model. Each corner's SPEF is that
    # extraction with its capacitance scaled by the spread of the kit's
    # minimum and maximum rule sets, which is how sign-off times the corners.
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $work_dir/nominal.spef

    set channel [open $work_dir/nominal.spef]
    set nominal [read $channel]
    close $channel
    dict for {corner setting} $corners {
        if {![regsub {\n\*C_UNIT 1 PF\n} $nominal "\n*C_UNIT [lindex $setting 1] PF\n" scaled]} {
            error "views: no capacitance unit in $work_dir/nominal.spef"
        }
        set channel [open $view_dir/${design_name}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
    }
    unset nominal scaled

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------
    # Both corners and their parasitics are loaded ahead of the constraints,
    # so that the port budgets refer to the register nearest the mean clock
    # arrival at both corners
    foreach lib [concat $slow_lib_files $fast_lib_files] {
        read_liberty $lib
    }
    dict for {corner setting} $corners {
        read_spef -name $corner $view_dir/${design_name}_$corner.spef
    }
    dict for {mode file} $modes {
        set_mode $mode
        dict for {corner setting} $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [lindex $setting 0] -spef $corner
        }
    }

    dict for {mode file} $modes {
        read_sdc -mode $mode $file
        foreach extra $extra_sdc_files {
            read_sdc -mode $mode $extra
        }
        write_sdc -mode $mode -digits 4 $work_dir/$mode.sdc
    }

    # With both corners loaded the driving cells name the slow library, which
    # a session at the fast corner lacks, so the library is left to the reader
    dict for {mode file} $modes {
        set channel [open $work_dir/$mode.sdc]
        dict set texts $mode [regsub -all -line {^(set_driving_cell) -library \S+} [read $channel] {\1}]
        close $channel
        set channel [open $view_dir/${design_name}_$mode.sdc w]
        puts -nonewline $channel [dict get $texts $mode]
        close $channel
    }

    # The timing model is written without driving cells, because a driver
    # counts into every arc and the chip brings its own
    set channel [open $work_dir/model.sdc w]
    puts -nonewline $channel [regsub -all -line {^set_driving_cell .*\n} [dict get $texts func] ""]
    close $channel
} else {
    lassign [dict get $corners $view_corner] lib_files
    foreach lib $lib_files {
        read_liberty $lib
    }
    read_spef -name $view_corner $view_dir/${design_name}_$view_corner.spef
    dict for {mode file} $modes {
        read_sdc -mode $mode $view_dir/${design_name}_$mode.sdc
        define_scene ${mode}_$view_corner -mode $mode -liberty $lib_files -spef $view_corner
    }
    read_sdc -mode model $work_dir/model.sdc
    define_scene model -mode model -liberty $lib_files -spef $view_corner

    # ------------------------------------------------------------------------
    # Timing model
    # ------------------------------------------------------------------------
    write_timing_model -scene model -library_name ${design_name}_$view_corner -cell_name $design_name \
        $view_dir/${design_name}_$view_corner.lib

    # ------------------------------------------------------------------------
    # Reports
    # ------------------------------------------------------------------------
    proc report_title {file title} {
        set channel [open $file a]
        puts $channel "\n==== $title\n"
        close $channel
    }

    set report_dir $view_dir/reports
    file mkdir $report_dir
    foreach mode [dict keys $modes] {
        set scene ${mode}_$view_corner
        set report $report_dir/timing_$scene.rpt
        file delete $report
        report_title $report "Worst setup path of each group, $scene"
        report_checks -path_delay max -scenes $scene -format full_clock_expanded -fields {slew cap fanout} \
            -digits 3 >> $report
        report_title $report "Worst hold path of each group, $scene"
        report_checks -path_delay min -scenes $scene -format full_clock_expanded -fields {slew cap fanout} \
            -digits 3 >> $report
        report_title $report "Pins over their transition limit, $scene, none listed if all meet it"
        report_check_types -max_slew -violators -scenes $scene -digits 3 >> $report
        report_title $report "Worst transitions, $scene"
        report_check_types -max_slew -max_count 20 -scenes $scene -digits 3 >> $report
    }
}
