# ============================================================================
# clock_tree.tcl  Clock insertion, skew, bank offsets and clock slew
# ============================================================================
source [file join [file dirname [info script]] load_layout.tcl]

set insertion_limit 3.0
set skew_limit      0.6
set spread_limit    0.3
set bank_slew_limit 0.2
set bank_count      16

# ----------------------------------------------------------------------------
# Self-test damage
# ----------------------------------------------------------------------------

# A chain of delay cells goes in front of one sink, which must then fail the
# insertion limit
proc delay_sink {pin_name stages} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin_name]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set net [$iterm getNet]
    $iterm disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
        set delay [odb::dbInst_create $block $master "self_test_delay_$stage"]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect $net
        set net [odb::dbNet_create $block "self_test_clock_$stage"]
        [$delay findITerm X] connect $net
    }
    $iterm connect $net
}

# A spare gate's clock goes back onto a tie net of its own group
proc tie_spare_clock {pin_name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin_name]
    set group [lindex [split [[$iterm getInst] getName] _] 1]
    set tie_net [$block findNet "$::spare_prefix${group}_tie_net_0"]
    if {$tie_net eq "NULL"} {
        error "self-test: spare group $group has no tie net"
    }
    $iterm disconnect
    $iterm connect $tie_net
}

# A bank clock pin is driven by the smallest buffer, loaded with the inputs
# of eight large ones, so that its edge slows well past the limit. Pin loads
# alone are enough, because a SPEF gives the new net no wire.
proc slow_bank_clock {pin_name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    $iterm disconnect
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] self_test_weak_driver]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $net
    set slow_net [odb::dbNet_create $block self_test_slow_clock]
    [$driver findITerm X] connect $slow_net
    $iterm connect $slow_net
    for {set load 0} {$load < 8} {incr load} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] self_test_load_$load]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $slow_net
    }
}

# Estimated parasitics follow the new nets, a SPEF does not
proc update_parasitics {} {
    if {$::parasitics eq "estimated"} {
        estimate_parasitics -placement
    }
}

set self_test [expr {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST)}]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

proc register_arrivals {} {
    set arrivals {}
    foreach pin [get_fanout -from [get_ports clk_core] -endpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

# Clock pins of the spare groups' clock gates, found by name and master
proc spare_gate_pins {} {
    lassign $::spare_clock_gate gate_cell gate_clock_pin
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$::spare_prefix*" [$inst getName]] && [[$inst getMaster] getName] eq $gate_cell} {
            lappend pins "[$inst getName]/$gate_clock_pin"
        }
    }
    return [lsort $pins]
}

proc spare_group_count {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^$::spare_prefix\(\\d+\)_" [$inst getName] -> group]} {
            lappend groups $group
        }
    }
    return [llength [lsort -unique $groups]]
}

# A spare gate counts as reached when clk_core arrives at its clock pin from
# a clock tree buffer; a gate left on the root net or a tie is reported apart
proc spare_gate_arrivals {} {
    set reached {}
    set missed {}
    foreach name [spare_gate_pins] {
        set pin [get_pins $name]
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set driver_cell ""
        if {[llength $drivers] == 1} {
            set driver_cell [get_property [get_cells -of_objects $drivers] ref_name]
        }
        set arrival [get_property $pin arrival_max_rise]
        if {"clk_core" in $clocks && $driver_cell in $::cts_buffers && $arrival ne "-INF"} {
            dict set reached $name $arrival
        } else {
            dict set missed $name [expr {$driver_cell eq "" ? "no cell driver" : "driven by $driver_cell"}]
        }
    }
    return [list $reached $missed]
}

proc bank_clock_slews {} {
    set slews {}
    foreach pin [get_pins -hierarchical */A_CLK] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq $::bank_master} {
            dict set slews [get_full_name $pin] [get_property $pin slew_max]
        }
    }
    return $slews
}

proc latest_sink {arrivals} {
    lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0
}

proc earliest_sink {arrivals} {
    lindex [lsort -real -increasing -stride 2 -index 1 $arrivals] 0
}

# Every figure and failure of the check, as a dict
proc judge {} {
    set registers [register_arrivals]
    lassign [spare_gate_arrivals] spare_reached spare_missed
    set arrivals [dict merge $registers $spare_reached]
    set values [dict values $arrivals]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set slews [bank_clock_slews]
    set slowest [latest_sink $slews]
    set groups [spare_group_count]
    dict create registers $registers spare_reached $spare_reached spare_missed $spare_missed \
        arrivals $arrivals latest $latest earliest $earliest slews $slews slowest $slowest groups $groups \
        insertion_failed [expr {$latest > $::insertion_limit || $latest - $earliest > $::skew_limit}] \
        spare_failed [expr {$groups == 0 || [dict size $spare_reached] < $groups}] \
        slew_failed [expr {[dict size $slews] != $::bank_count || [dict get $slews $slowest] > $::bank_slew_limit}]
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each fault is put on top of the last, and each rule must name its own fault
if {$self_test} {
    set result [judge]
    set delayed [latest_sink [dict get $result registers]]
    delay_sink $delayed 8
    update_parasitics
    set result [judge]
    set insertion_caught [expr {[dict get $result insertion_failed] && [latest_sink [dict get $result arrivals]] eq $delayed}]
    puts [format "self-test: 8 delay cells before %s, arrival %.3f ns, insertion rule %s" $delayed \
        [dict get $result arrivals $delayed] [expr {$insertion_caught ? "caught" : "MISSED"}]]

    set cut [lindex [dict keys [dict get $result spare_reached]] 0]
    tie_spare_clock $cut
    update_parasitics
    set result [judge]
    set spare_caught [expr {[dict get $result spare_failed] && [dict exists [dict get $result spare_missed] $cut]}]
    puts [format "self-test: clock of %s tied low, %d of %d groups reached, spare gate rule %s" $cut \
        [dict size [dict get $result spare_reached]] [dict get $result groups] [expr {$spare_caught ? "caught" : "MISSED"}]]

    set slowed [lindex [lsearch -all -inline -not -exact [dict keys [dict get $result slews]] $delayed] 0]
    slow_bank_clock $slowed
    update_parasitics
    set result [judge]
    set slew_caught [expr {[dict get $result slew_failed] && [dict get $result slowest] eq $slowed}]
    puts [format "self-test: %s behind a loaded sg13g2_buf_1, slew %.3f ns, bank slew rule %s" $slowed \
        [dict get $result slews $slowed] [expr {$slew_caught ? "caught" : "MISSED"}]]

    set caught [expr {$insertion_caught && $spare_caught && $slew_caught}]
    puts "CLOCK TREE SELF-TEST [expr {$caught ? "PASS" : "FAIL"}]"
    exit [expr {!$caught}]
}

# ----------------------------------------------------------------------------
# Insertion and skew over every sink, spare gates included
# ----------------------------------------------------------------------------

set result [judge]
set arrivals [dict get $result arrivals]
set registers [dict get $result registers]
set spare_reached [dict get $result spare_reached]
set spare_missed [dict get $result spare_missed]
set latest [dict get $result latest]
set earliest [dict get $result earliest]
set macro_sinks [llength [lsearch -all [dict keys $registers] */A_CLK]]

puts [format "clk_core sinks      %6d  (%d register and SRAM clock pins, %d SRAM, %d spare gates)" \
    [dict size $arrivals] [dict size $registers] $macro_sinks [dict size $spare_reached]]
puts [format "insertion           %6.3f ns  limit %.1f ns  at %s" $latest $insertion_limit [latest_sink $arrivals]]
puts [format "earliest arrival    %6.3f ns  at %s" $earliest [earliest_sink $arrivals]]
puts [format "skew                %6.3f ns  limit %.1f ns" [expr {$latest - $earliest}] $skew_limit]

# ----------------------------------------------------------------------------
# Spare clock gates
# ----------------------------------------------------------------------------

puts [format "spare gates reached %6d  of %d spare groups" [dict size $spare_reached] [dict get $result groups]]
if {[dict size $spare_reached] > 0} {
    puts [format "spare gate arrival  %6.3f to %.3f ns  (%s to %s)" \
        [dict get $spare_reached [earliest_sink $spare_reached]] [dict get $spare_reached [latest_sink $spare_reached]] \
        [earliest_sink $spare_reached] [latest_sink $spare_reached]]
}
dict for {pin reason} $spare_missed {
    puts "spare gate missed   $pin, $reason"
}

# ----------------------------------------------------------------------------
# Bank clock slew
# ----------------------------------------------------------------------------

set slews [dict get $result slews]
set slowest [dict get $result slowest]
puts [format "bank clock slew     %6.3f ns  limit %.1f ns  at %s  (%d bank clock pins)" \
    [dict get $slews $slowest] $bank_slew_limit $slowest [dict size $slews]]

# ----------------------------------------------------------------------------
# Bank clock offsets
# ----------------------------------------------------------------------------

# Each bank against the earliest of the registers that capture its read data
set offsets {}
foreach bank_pin [lsort [dict keys $slews]] {
    set bank [get_cells -of_objects [get_pins $bank_pin]]
    set captures {}
    foreach output [get_pins -of_objects $bank -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $cell is_sequential]} {
                foreach clock_pin [get_pins -of_objects $cell] {
                    if {[get_property $clock_pin is_register_clock]} {
                        lappend captures [dict get $registers [get_full_name $clock_pin]]
                    }
                }
            }
        }
    }
    if {[llength $captures] == 0} {
        puts "bank offset         $bank_pin drives no capture register"
        continue
    }
    set bank_arrival [dict get $registers $bank_pin]
    set capture_arrival [tcl::mathfunc::min {*}$captures]
    lappend offsets [expr {$capture_arrival - $bank_arrival}]
    puts [format "bank offset         %6.3f ns  bank %.3f, capture %.3f  %s" \
        [expr {$capture_arrival - $bank_arrival}] $bank_arrival $capture_arrival $bank_pin]
}
if {[llength $offsets] > 0} {
    puts [format "bank offsets        %6.3f to %.3f ns  planned %.2f ns  (%d banks)" \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $bank_clock_offset [llength $offsets]]
}

# ----------------------------------------------------------------------------
# Arrivals by tree level
# ----------------------------------------------------------------------------

proc spread {values} {
    set mean [expr {[tcl::mathfunc::sum {*}$values] / [llength $values]}]
    format "%6.3f  %6.3f  %6.3f  %6d" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
        [llength $values]
}
proc tcl::mathfunc::sum {args} {
    set total 0.0
    foreach value $args {
        set total [expr {$total + $value}]
    }
    return $total
}

# The trunk ends at the clock gates and at the inputs of the buffers that
# drive sinks; below them are the gates' outputs and the sinks
set gate_inputs {}
set gate_outputs {}
lassign $spare_clock_gate gate_cell gate_clock_pin
foreach cell [get_cells -quiet -filter "ref_name == $gate_cell"] {
    set clock_in [get_pins -of_objects $cell -filter "name == CLK"]
    set clock_out [get_pins -of_objects $cell -filter "name == GCLK"]
    set arrival [get_property $clock_in arrival_max_rise]
    if {$arrival eq "-INF" || "clk_core" ni [lmap clock [get_property $clock_in clocks] {get_name $clock}]} {
        continue
    }
    lappend gate_inputs $arrival
    if {[get_property $clock_out arrival_max_rise] ne "-INF"} {
        lappend gate_outputs [get_property $clock_out arrival_max_rise]
    }
}
set leaf_inputs {}
set leaf_cells {}
foreach pin [dict keys $arrivals] {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] in $cts_buffers} {
            dict set leaf_cells [get_full_name $cell] 1
        }
    }
}
foreach cell [dict keys $leaf_cells] {
    lappend leaf_inputs [get_property [get_pins $cell/A] arrival_max_rise]
}
puts "tree level            min    mean     max   count"
puts "trunk, gate inputs  [spread $gate_inputs]"
puts "trunk, leaf inputs  [spread $leaf_inputs]"
puts "gate outputs        [spread $gate_outputs]"
puts "sinks               [spread [dict values $arrivals]]"

# ----------------------------------------------------------------------------
# Port registers about the mean arrival
# ----------------------------------------------------------------------------

set port_registers {}
foreach cell [get_fanout -from [get_ports spec_*] -endpoints_only -flat -only_cells] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            lappend port_registers [get_full_name $pin]
        }
    }
}
foreach pin [get_fanin -to [get_ports det_*] -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
        lappend port_registers [get_full_name $pin]
    }
}
set port_registers [lsort -unique $port_registers]

set mean [mean_clock_arrival clk_core]
set spread 0.0
set widest none
foreach pin $port_registers {
    set offset [expr {abs([dict get $registers $pin] - $mean)}]
    if {$offset > $spread} {
        set spread $offset
        set widest $pin
    }
}
puts [format "port registers      %6d" [llength $port_registers]]
puts [format "mean arrival        %6.3f ns" $mean]
puts [format "port spread         %6.3f ns  limit %.1f ns  at %s" $spread $spread_limit $widest]
puts "slow corner, $parasitics parasitics"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed [expr {[dict get $result insertion_failed] || [dict get $result spare_failed] \
                  || [dict get $result slew_failed] || $spread > $spread_limit \
                  || [llength $port_registers] == 0 || $macro_sinks != $bank_count}]
puts "CLOCK TREE [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
