# ============================================================================
# clock_tree.tcl  Clock insertion, skew and port register spread
# ============================================================================
source [file join [file dirname [info script]] load_layout.tcl]

# ----------------------------------------------------------------------------
# Self-test: one late sink
# ----------------------------------------------------------------------------

# A chain of delay cells is put in front of the latest sink, which must then
# fail the insertion limit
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

set self_test [expr {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST)}]

# ----------------------------------------------------------------------------
# Insertion and skew over every clk_core sink
# ----------------------------------------------------------------------------

proc latest_arrivals {} {
    set arrivals {}
    foreach pin [get_fanout -from [get_ports clk_core] -endpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

proc latest_sink {arrivals} {
    lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0
}

set insertion_limit 3.0
set skew_limit      0.6
set arrivals [latest_arrivals]

if {$self_test} {
    set delayed [latest_sink $arrivals]
    set before [dict get $arrivals $delayed]
    delay_sink $delayed 8
    # Estimated parasitics follow the new nets, a SPEF does not
    if {$parasitics eq "estimated"} {
        estimate_parasitics -placement
    }
    set arrivals [latest_arrivals]
    puts [format "self-test: 8 delay cells before %s, arrival %.3f to %.3f ns" $delayed $before \
        [dict get $arrivals $delayed]]
}

set values [dict values $arrivals]
set latest [tcl::mathfunc::max {*}$values]
set earliest [tcl::mathfunc::min {*}$values]
set macro_sinks [llength [lsearch -all [dict keys $arrivals] */A_CLK]]

puts [format "clk_core sinks      %6d  (%d SRAM clock pins)" [dict size $arrivals] $macro_sinks]
puts [format "insertion           %6.3f ns  limit %.1f ns  at %s" $latest $insertion_limit [latest_sink $arrivals]]
proc earliest_sink {arrivals} {
    lindex [lsort -real -increasing -stride 2 -index 1 $arrivals] 0
}
puts [format "earliest arrival    %6.3f ns  at %s" $earliest [earliest_sink $arrivals]]

# Sinks that a metal change clocks from spare cells, where there are any
set spare_arrivals [dict filter $arrivals key "${spare_prefix}*"]
if {[dict size $spare_arrivals] > 0} {
    puts [format "spare sinks         %6d  from %.3f ns at %s to %.3f ns at %s" [dict size $spare_arrivals] \
        [dict get $spare_arrivals [earliest_sink $spare_arrivals]] [earliest_sink $spare_arrivals] \
        [dict get $spare_arrivals [latest_sink $spare_arrivals]] [latest_sink $spare_arrivals]]
}
puts [format "skew                %6.3f ns  limit %.1f ns" [expr {$latest - $earliest}] $skew_limit]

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

set spread_limit 0.3
set mean [mean_clock_arrival clk_core]
set spread 0.0
set widest none
foreach pin $port_registers {
    set offset [expr {abs([dict get $arrivals $pin] - $mean)}]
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

set failed [expr {$latest > $insertion_limit || $latest - $earliest > $skew_limit || $spread > $spread_limit \
                  || [llength $port_registers] == 0 || $macro_sinks != 16}]
if {$self_test} {
    set caught [expr {$failed && [latest_sink $arrivals] eq $delayed}]
    puts "CLOCK TREE SELF-TEST [expr {$caught ? "PASS" : "FAIL"}]"
    exit [expr {!$caught}]
}
puts "CLOCK TREE [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
