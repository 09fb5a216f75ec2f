# ============================================================================
# path_groups.tcl  Worst setup slack by unit pair
# ============================================================================

# Unit of a path's start or end: the top-level instance, a port by its
# prefix, or a bank macro
proc path_unit {name} {
    if {[regexp {u_sram_[ab]\.u_macro} $name]} {
        return bank
    }
    if {[regexp {capture_[ab]\[} $name]} {
        return capture
    }
    if {![regexp {^\\?([A-Za-z_]+)} $name -> unit]} {
        return $name
    }
    if {[string first . $name] < 0} {
        return "port [lindex [split $unit _] 0]_"
    }
    return $unit
}

# Clocks at the register clock pin of a path's start or end, or "port"
proc path_clocks {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set names {}
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $clock_pin is_register_clock]} {
            foreach clock [get_property $clock_pin clocks] {
                lappend names [get_name $clock]
            }
        }
    }
    return [join [lsort -unique $names] ,]
}

# Every setup path end below the threshold, grouped by launching and capturing
# clock and by start and end unit, worst first
proc report_path_groups {{threshold 1.0} {file ""}} {
    set groups [dict create]
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $threshold -sort_by_slack]
    foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set start_name [get_full_name $start]
        set end_name [get_full_name $finish]
        set launch [path_clocks $start]
        set capture [path_clocks $finish]
        set slack [get_property $end slack]
        set key [list "$launch > $capture" [path_unit $start_name] [path_unit $end_name]]
        if {![dict exists $groups $key]} {
            dict set groups $key [list $slack 0 0 $start_name $end_name]
        }
        lassign [dict get $groups $key] worst count failing first last
        incr count
        if {$slack < 0} {
            incr failing
        }
        dict set groups $key [list $worst $count $failing $first $last]
    }
    set lines [list [format "%-18s %-20s %-20s %9s %7s %7s  %s" clocks start end worst ends failing "worst path"]]
    foreach {key value} [lsort -stride 2 -index {1 0} -real $groups] {
        lassign $key clocks start_unit end_unit
        lassign $value worst count failing first last
        lappend lines [format "%-18s %-20s %-20s %9.3f %7d %7d  %s to %s" $clocks $start_unit $end_unit \
            $worst $count $failing $first $last]
    }
    lappend lines "path ends with setup slack below $threshold ns: [llength $ends]"
    if {$file eq ""} {
        puts [join $lines \n]
    } else {
        set channel [open $file w]
        puts $channel [join $lines \n]
        close $channel
    }
}
