# ============================================================================
# instance_power.tcl  Power of every instance from simulated activity
# ============================================================================
source [file join [file dirname [info script]] read_corner.tcl]

# ----------------------------------------------------------------------------
# Layout and corner
# ----------------------------------------------------------------------------
read_corner $::env(POWER_CORNER) $::env(POWER_DEF)

# Port drivers and loads only. A defined clock would give every pin of its
# network the clock's activity, and the clock pins could not be stopped.
set constraints [open $sdc_file]
foreach line [split [read $constraints] \n] {
    if {[regexp {^(set (clock_ports|data_inputs) |set_driving_cell |set_load )} $line]} {
        eval $line
    }
}
close $constraints

read_parasitics $::env(POWER_SPEF)

# Activity goes on pin by pin, because read_saif here finds no instance
# whose flat name holds a dot or a bracket
set rates {}
set source [open $::env(POWER_ACTIVITY)]
while {[gets $source line] >= 0} {
    lassign [split $line \t] instance pin density duty
    dict set rates $instance/$pin [list $density $duty]
}
close $source

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Every cell between a clock port and the register clock pins drives a clock
# net, clock gates included
set clock_cells {}
set nets [get_nets {clk_core clk_cfg}]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $clock_cells $name] || [get_property $cell ref_name] eq $bank_master} {
            continue
        }
        dict set clock_cells $name 1
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            lappend nets {*}[get_nets -quiet -of_objects $output]
        }
    }
}

# ----------------------------------------------------------------------------
# Activity and roles
# ----------------------------------------------------------------------------
set roles {}
set flop_clock_pins {}
set unannotated 0
foreach inst [sta::network_leaf_instances] {
    set role logic
    if {[get_property $inst ref_name] eq $bank_master} {
        set role macro
    } elseif {[dict exists $clock_cells [get_full_name $inst]]} {
        set role clock
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set key [string map {\\ {}} [get_full_name $inst]]/[get_property $pin lib_pin_name]
        if {[dict exists $rates $key]} {
            sta::set_power_pin_activity $pin {*}[dict get $rates $key]
        } else {
            incr unannotated
        }
        if {$role eq "logic" && [get_property $pin is_register_clock]} {
            set role flop
            lappend flop_clock_pins $pin
        }
    }
    lappend roles $inst $role
}
puts "power: [expr {[llength $roles] / 2}] instances, [llength $flop_clock_pins] flop clock pins, $unannotated pins without activity"

# ----------------------------------------------------------------------------
# Power with the activity as simulated
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]
set powers {}
foreach {inst role} $roles {
    dict set powers $inst [sta::instance_power $inst $scene]
}

# ----------------------------------------------------------------------------
# Flop clock pins
# ----------------------------------------------------------------------------
# The clock pin's share is the drop in flop power when the clock stops, both
# times with the outputs held still. A stopped clock alone also takes away
# the energy of the clock to Q arcs, which belongs to the data. Every pin
# keeps its duty, so that state-dependent power is judged as before. Duties
# are read before any activity is set, because each read after a change
# propagates the activity of the whole design again.
# The checks need totals only and leave the split out (POWER_CLOCK_SPLIT 0).
set clock_split [expr {![info exists ::env(POWER_CLOCK_SPLIT)] || $::env(POWER_CLOCK_SPLIT)}]
if {$clock_split} {
    set flop_outputs {}
    foreach {inst role} $roles {
        if {$role ne "flop"} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[get_property $pin direction] eq "output" && [$pin net] ne "NULL"} {
                lappend flop_outputs $pin
            }
        }
    }
    set duties {}
    foreach pin [concat $flop_outputs $flop_clock_pins] {
        lappend duties $pin [lindex [get_property $pin activity] 1]
    }

    foreach pin $flop_outputs {
        sta::set_power_pin_activity $pin 0 [dict get $duties $pin]
    }
    set running {}
    foreach {inst role} $roles {
        if {$role eq "flop"} {
            dict set running $inst [lindex [sta::instance_power $inst $scene] 0]
        }
    }

    foreach pin $flop_clock_pins {
        sta::set_power_pin_activity $pin 0 [dict get $duties $pin]
    }
}

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\trole\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
foreach {inst role} $roles {
    lassign [dict get $powers $inst] internal switching leakage
    set clock_pin 0.0
    if {$clock_split && $role eq "flop"} {
        set clock_pin [expr {[dict get $running $inst] - [lindex [sta::instance_power $inst $scene] 0]}]
    }
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $role \
        $internal $switching $leakage $clock_pin] \t]
}
close $table
puts "power: table written"
