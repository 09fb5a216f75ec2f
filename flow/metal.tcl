# ============================================================================
# metal.tcl  Range start change on spare cells, metal only
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set start_dir   [flow_setting METAL_START_DIR $results_dir]
set metal_dir   [flow_setting METAL_DIR       $project_root/build/metal/base]
set change_list [flow_setting CHANGE_LIST     $project_root/build/metal/change/change.tcl]
set extra_sdc   [flow_setting METAL_EXTRA_SDC ""]
set report_dir  $metal_dir/reports
file delete -force $report_dir
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Released database and the change
# ----------------------------------------------------------------------------
read_db $start_dir/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
if {$extra_sdc ne ""} {
    foreach mode {func shift} {
        set_mode $mode
        source $extra_sdc
    }
    set_mode func
}
source $change_list

# Release 1.1's own extraction times its clock tree. The placement's estimate
# had read the new flops' clock about 0.2 ns later than the routed layout
# (run metal_3), so the clock choices below rest on this extraction.
read_spef [flow_setting METAL_START_SPEF $start_dir/final.spef]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The router is told of every net that the change touches: from here until
# the first routing, and again from each later edit until the next one
global_route -start_incremental
set editing 1
proc begin_edit {} {
    if {!$::editing} {
        global_route -start_incremental
        set ::editing 1
    }
}

# Release 1.1's cells, to show at the end that none moved or changed
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [inst_place [$iterm getInst]]
    }
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc inst_place {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Every net that a root reaches through buffers, gated clocks too if asked
proc net_tree {root {through_gates 0}} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [net_loads [lindex $nets $index]] {
            set inst [$iterm getInst]
            set gate [expr {$through_gates && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
            if {[is_buffer $inst] || $gate} {
                set net [output_net $inst]
                if {$net ne "NULL" && $net ni $nets} {
                    lappend nets $net
                }
            }
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Registers of release 1.1 by their RTL names
# ----------------------------------------------------------------------------
# Synthesis keeps each register's name and adds the flop kind after a dollar
set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cut [string first "\$_" $name]
    if {$cut > 0 && [[$inst getMaster] isSequential]} {
        dict set registers [string map {\\ ""} [string range $name 0 [expr {$cut - 1}]]] $inst
    }
}

proc register_pin {name pin} {
    if {![dict exists $::registers $name]} {
        error "metal: no register $name"
    }
    set iterm [[dict get $::registers $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal: register $name has no net on $pin"
    }
    return $iterm
}

# ----------------------------------------------------------------------------
# Where the change joins release 1.1
# ----------------------------------------------------------------------------
# An input port reads a net. An output port takes over a register's data
# pin, whose old net becomes the paired input port.
set tap_nets    [dict create]
set tap_outputs [dict create]
foreach name {access_valid access_write} {
    dict set tap_nets $name [[register_pin u_config_bridge.$name Q] getNet]
}
for {set bit 0} {$bit < 4} {incr bit} {
    dict set tap_nets "access_address\[$bit\]" [[register_pin "u_config_bridge.access_address\[$bit\]" Q] getNet]
}
for {set bit 0} {$bit < 9} {incr bit} {
    dict set tap_nets "access_write_data\[$bit\]" [[register_pin "u_config_bridge.access_write_data\[$bit\]" Q] getNet]
    dict set tap_nets "sum_bin\[$bit\]" [[register_pin "u_cfar_control.sum_bin\[$bit\]" Q] getNet]
    set data_pin [register_pin "u_config_bridge.read_data_held\[$bit\]" D]
    dict set tap_nets "read_data\[$bit\]" [$data_pin getNet]
    dict set tap_outputs "read_data_next\[$bit\]" $data_pin
}
set data_pin [register_pin u_cfar_control.result_valid D]
dict set tap_nets compare_load [$data_pin getNet]
dict set tap_outputs result_valid_next $data_pin

set settings_gate [$block findInst u_cfar_control.u_settings_gate.u_cell]
if {$settings_gate eq "NULL"} {
    error "metal: no CFAR settings clock gate"
}
dict set tap_nets settings_load [[$settings_gate findITerm GATE] getNet]

# Nets that a new pin joins where it stands
set local_ports {clk_core core_reset_n scan_en logic_one logic_zero scan_link}
foreach {direction port} $change_ports {
    if {![dict exists $tap_nets $port] && ![dict exists $tap_outputs $port] && $port ni $local_ports} {
        error "metal: change port $port joins nothing"
    }
}

# Clock taps: clk_core's tree nets below the root, through buffers but not
# through clock gates. A leaf clocks flops; a net above it, which feeds the
# leaves' buffers, arrives earlier by a buffer's delay, so that a spare
# gate there clocks its flops about when a leaf's flops are clocked.
set clock_root [[$block findBTerm clk_core] getNet]
set clock_taps [dict create]
foreach net [net_tree $clock_root] {
    if {$net ne $clock_root} {
        dict set clock_taps [$net getName] $net
    }
}
set clock_nets [net_tree $clock_root 1]

# Arrival of every clk_core register clock and of each clock tap's driver,
# from release 1.1's extraction
proc pin_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc sink_arrivals {} {
    set arrivals [dict create]
    foreach pin [get_fanout -from [get_ports clk_core] -endpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

# The window of release 1.1's sinks in the parasitics loaded now
proc start_window {arrivals} {
    set values {}
    dict for {pin arrival} $arrivals {
        if {![string match "${::spare_prefix}*" $pin]} {
            lappend values $arrival
        }
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set start_arrivals [sink_arrivals]
lassign [start_window $start_arrivals] start_earliest start_latest
set sink_target [expr {$start_earliest + $metal_clock_offset}]
set tap_arrivals [dict create]
dict for {name net} $clock_taps {
    dict set tap_arrivals $name [pin_arrival [net_driver $net]]
}
proc start_arrival {inst} {
    set pin "[string map {\\ {}} [$inst getName]]/CLK"
    if {![dict exists $::start_arrivals $pin]} {
        return ""
    }
    return [dict get $::start_arrivals $pin]
}
puts [format "metal: release 1.1's clk_core sinks from %.3f to %.3f ns, new flops aimed at %.3f ns" \
    $start_earliest $start_latest $sink_target]

# Scan enable tree and core reset tree
set scan_enable_nets [net_tree [[$block findBTerm $scan_enable_port] getNet]]
set reset_root [[register_pin "u_register_file.enable" RESET_B] getNet]
while {[set driver [net_driver $reset_root]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set reset_root [[[$driver getInst] findITerm A] getNet]
}
set reset_nets [net_tree $reset_root]

set tie_high_nets {}
set tie_low_nets  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[output_net $inst] eq "NULL"} {
        continue
    }
    if {$master eq [lindex $tie_cells 1]} {
        lappend tie_high_nets [output_net $inst]
    } elseif {$master eq [lindex $tie_cells 4]} {
        lappend tie_low_nets [output_net $inst]
    }
}
puts "metal: [dict size $clock_taps] clock tree nets, [llength $scan_enable_nets] scan enable nets,\
    [llength $reset_nets] core reset nets, [llength $tie_high_nets] tie-high nets"

# ----------------------------------------------------------------------------
# Free spare cells
# ----------------------------------------------------------------------------
# A spare is free while its inputs sit on its group's tie nets and its
# outputs are open
set spares [dict create]
set spare_groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> group] || [string match "*_tie_*" [$inst getName]]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set free 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "${spare_prefix}*_tie_net_*" [$net getName]])} {
            set free 0
        }
    }
    if {$free} {
        dict lappend spares [[$inst getMaster] getName] $inst
        dict lappend spare_groups $group $inst
    }
}
puts "metal: free spares [lsort [dict keys $spares]] in [dict size $spare_groups] groups"

# ----------------------------------------------------------------------------
# Target places
# ----------------------------------------------------------------------------
# Each new cell sits at the mean of the pins it joins, found by relaxation
# from the tap pins, which stay where they are
set change_nets [dict create]
set cell_master [dict create]
foreach cell $change_cells {
    lassign $cell name master pins
    dict set cell_master $name $master
    foreach {pin net} $pins {
        dict lappend change_nets $net [list $name $pin]
    }
}

set fixed_points [dict create]
dict for {port net} $tap_nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        error "metal: tap $port has no driver"
    }
    dict set fixed_points $port [pin_place $driver]
}
dict for {port iterm} $tap_outputs {
    dict set fixed_points $port [pin_place $iterm]
}

set sum_x 0.0
set sum_y 0.0
dict for {port point} $fixed_points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set start_point [list [expr {$sum_x / [dict size $fixed_points]}] [expr {$sum_y / [dict size $fixed_points]}]]
set targets [dict create]
foreach cell $change_cells {
    dict set targets [lindex $cell 0] $start_point
}

proc relax {rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach cell $::change_cells {
            lassign $cell name master pins
            if {[dict exists $::assigned $name]} {
                continue
            }
            set count 0
            set x 0.0
            set y 0.0
            foreach {pin net} $pins {
                if {$net in $::local_ports} {
                    continue
                }
                set points {}
                if {[dict exists $::fixed_points $net]} {
                    lappend points [dict get $::fixed_points $net]
                }
                foreach member [dict get $::change_nets $net] {
                    if {[lindex $member 0] ne $name} {
                        lappend points [dict get $::targets [lindex $member 0]]
                    }
                }
                foreach point $points {
                    set x [expr {$x + [lindex $point 0]}]
                    set y [expr {$y + [lindex $point 1]}]
                    incr count
                }
            }
            if {$count > 0} {
                dict set ::targets $name [list [expr {$x / $count}] [expr {$y / $count}]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Spares by distance
# ----------------------------------------------------------------------------
set assigned [dict create]
set metal_relax_rounds 60
relax $metal_relax_rounds

proc take_spare {name inst} {
    dict set ::assigned $name $inst
    dict set ::targets $name [inst_place $inst]
    set master [[$inst getMaster] getName]
    set list [dict get $::spares $master]
    dict set ::spares $master [lsearch -all -inline -not -exact $list $inst]
}

# A clock gate and the flops it clocks share one group
set gate_sets {}
foreach cell $change_cells {
    lassign $cell name master pins
    if {$master ne "sg13g2_slgcp_1"} {
        continue
    }
    set flops {}
    foreach member [dict get $change_nets [dict get $pins GCLK]] {
        if {[lindex $member 0] ne $name} {
            lappend flops [lindex $member 0]
        }
    }
    lappend gate_sets [list $name $flops]
}
foreach gate_set [lsort -index 0 $gate_sets] {
    lassign $gate_set gate flops
    set x 0.0
    set y 0.0
    foreach flop $flops {
        lassign [dict get $targets $flop] flop_x flop_y
        set x [expr {$x + $flop_x / [llength $flops]}]
        set y [expr {$y + $flop_y / [llength $flops]}]
    }
    set best ""
    foreach group_gate [dict get $spares sg13g2_slgcp_1] {
        regexp "^${spare_prefix}(\\d+)_" [$group_gate getName] -> group
        set group_flops {}
        foreach inst [dict get $spares sg13g2_sdfrbpq_1] {
            if {[string match "${spare_prefix}${group}_*" [$inst getName]]} {
                lappend group_flops $inst
            }
        }
        if {[llength $group_flops] < [llength $flops]} {
            continue
        }
        set reach [distance [list $x $y] [inst_place $group_gate]]
        if {$best eq "" || $reach < [lindex $best 0]} {
            set best [list $reach $group_gate [lsort $group_flops]]
        }
    }
    if {$best eq ""} {
        error "metal: no group left for $gate"
    }
    take_spare $gate [lindex $best 1]
    foreach flop [lsort $flops] inst [lrange [lindex $best 2] 0 [expr {[llength $flops] - 1}]] {
        take_spare $flop $inst
    }
}

# Logic cells one at a time, the one nearest a free spare first
while {[dict size $assigned] < [llength $change_cells]} {
    relax $metal_relax_rounds
    set best ""
    foreach cell $change_cells {
        lassign $cell name master pins
        if {[dict exists $assigned $name]} {
            continue
        }
        if {![dict exists $spares $master] || [llength [dict get $spares $master]] == 0} {
            error "metal: no free $master left for $name"
        }
        foreach inst [dict get $spares $master] {
            set reach [distance [dict get $targets $name] [inst_place $inst]]
            if {$best eq "" || $reach < [lindex $best 0]} {
                set best [list $reach $name $inst]
            }
        }
    }
    take_spare [lindex $best 1] [lindex $best 2]
}

# ----------------------------------------------------------------------------
# Shorter nets by moves and swaps
# ----------------------------------------------------------------------------
# The greedy pass leaves long nets where a function has run out nearby, so
# cells move to free spares or swap with cells of their master while the
# summed half-perimeter of the change's nets falls. A clock gate moves with
# the flops it clocks.
set cell_nets [dict create]
foreach cell $change_cells {
    lassign $cell name master pins
    set nets {}
    foreach {pin net} $pins {
        if {$net ni $local_ports && $net ni $nets} {
            lappend nets $net
        }
    }
    dict set cell_nets $name $nets
}

# A net counts by its length over its driver's reach, and each micron past
# the reach counts many times over, so weak gates end up near their loads.
# A released net keeps its own wire, which its reach loses.
proc pins_span {points} {
    if {[llength $points] < 2} {
        return 0.0
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

set net_reach [dict create]
foreach net [dict keys $change_nets] {
    set master ""
    foreach member [dict get $change_nets $net] {
        if {[lindex $member 1] in {Y X Q GCLK}} {
            set master [dict get $cell_master [lindex $member 0]]
        }
    }
    set used 0.0
    if {$master eq "" && [dict exists $tap_nets $net]} {
        set tap [dict get $tap_nets $net]
        set master [[[[net_driver $tap] getInst] getMaster] getName]
        set points {}
        foreach iterm [$tap getITerms] {
            lappend points [pin_place $iterm]
        }
        set used [pins_span $points]
    }
    set reach [dict get $metal_drive_reach default]
    if {[dict exists $metal_drive_reach $master]} {
        set reach [dict get $metal_drive_reach $master]
    }
    dict set net_reach $net [expr {max(20.0, $metal_route_factor * $reach - $used)}]
}

proc nets_cost {nets} {
    set cost 0.0
    foreach net $nets {
        set points {}
        if {[dict exists $::fixed_points $net]} {
            lappend points [dict get $::fixed_points $net]
        }
        foreach member [dict get $::change_nets $net] {
            lappend points [dict get $::targets [lindex $member 0]]
        }
        set span  [pins_span $points]
        set reach [dict get $::net_reach $net]
        set cost [expr {$cost + $span * 200.0 / $reach + $::metal_reach_penalty * max(0.0, $span - $reach)}]
    }
    return $cost
}

proc group_nets {names} {
    set nets {}
    foreach name $names {
        foreach net [dict get $::cell_nets $name] {
            if {$net ni $nets} {
                lappend nets $net
            }
        }
    }
    return $nets
}

proc release_spare {name} {
    set inst [dict get $::assigned $name]
    dict unset ::assigned $name
    dict lappend ::spares [[$inst getMaster] getName] $inst
}

# Cost change of giving each named cell the spare beside it
proc move_gain {moves} {
    set names {}
    foreach {name inst} $moves {
        lappend names $name
    }
    set nets [group_nets $names]
    set before [nets_cost $nets]
    set saved {}
    foreach {name inst} $moves {
        lappend saved $name [dict get $::targets $name]
        dict set ::targets $name [inst_place $inst]
    }
    set after [nets_cost $nets]
    foreach {name place} $saved {
        dict set ::targets $name $place
    }
    return [expr {$before - $after}]
}

proc apply_moves {moves} {
    foreach {name inst} $moves {
        release_spare $name
    }
    foreach {name inst} $moves {
        take_spare $name $inst
    }
}

set logic_cells {}
foreach cell $change_cells {
    lassign $cell name master pins
    if {$master ni {sg13g2_slgcp_1 sg13g2_sdfrbpq_1}} {
        lappend logic_cells [list $name $master]
    }
}
set start_cost [nets_cost [dict keys $change_nets]]
proc improve {} {
    global assigned spares gate_sets logic_cells spare_prefix metal_improve_passes change_nets
    for {set pass 0} {$pass < $metal_improve_passes} {incr pass} {
        set improved 0
        foreach gate_set [lsort -index 0 $gate_sets] {
            lassign $gate_set gate flops
            set best ""
            foreach group_gate [dict get $spares sg13g2_slgcp_1] {
                regexp "^${spare_prefix}(\\d+)_" [$group_gate getName] -> group
                set group_flops {}
                foreach inst [lsort [dict get $spares sg13g2_sdfrbpq_1]] {
                    if {[string match "${spare_prefix}${group}_*" [$inst getName]]} {
                        lappend group_flops $inst
                    }
                }
                if {[llength $group_flops] < [llength $flops]} {
                    continue
                }
                set moves [list $gate $group_gate]
                foreach flop [lsort $flops] inst [lrange $group_flops 0 [expr {[llength $flops] - 1}]] {
                    lappend moves $flop $inst
                }
                set gain [move_gain $moves]
                if {$gain > 1.0 && ($best eq "" || $gain > [lindex $best 0])} {
                    set best [list $gain $moves]
                }
            }
            if {$best ne ""} {
                apply_moves [lindex $best 1]
                incr improved
            }
        }
        foreach entry $logic_cells {
            lassign $entry name master
            set best ""
            foreach inst [dict get $spares $master] {
                set gain [move_gain [list $name $inst]]
                if {$gain > 1.0 && ($best eq "" || $gain > [lindex $best 0])} {
                    set best [list $gain [list $name $inst]]
                }
            }
            foreach other $logic_cells {
                lassign $other other_name other_master
                if {$other_master ne $master || $other_name eq $name} {
                    continue
                }
                set moves [list $name [dict get $assigned $other_name] $other_name [dict get $assigned $name]]
                set gain [move_gain $moves]
                if {$gain > 1.0 && ($best eq "" || $gain > [lindex $best 0])} {
                    set best [list $gain $moves]
                }
            }
            if {$best ne ""} {
                apply_moves [lindex $best 1]
                incr improved
            }
        }
        puts "metal: pass $pass, $improved moves, change nets [format %.0f [nets_cost [dict keys $change_nets]]] um"
        if {$improved == 0} {
            break
        }
    }
}
improve

puts "metal: change nets [format %.0f $start_cost] um after the greedy pass,\
    [format %.0f [nets_cost [dict keys $change_nets]]] um after moves"

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
set touched_nets [dict create]
set new_nets     [dict create]
set added_pins   [dict create]

proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

# New nets are named after the change, without the bus brackets that the
# netlist and parasitics would escape differently
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        regsub {^range_start_} [string map {\\ "" [ _ ] _ . _} [string trim $name _]] "" base
        set net [odb::dbNet_create $::block "range_start_[string trim $base _]"]
        if {$net eq "NULL"} {
            error "metal: net range_start_$name exists"
        }
        dict set ::new_nets $name $net
        touch $net
    }
    return [dict get $::new_nets $name]
}

# A held net or cell, such as the scan enable tree, stays held
proc join_net {iterm net} {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    $inst setDoNotTouch $inst_held
    touch $net
    dict lappend ::added_pins [$net getName] $iterm
}

# Nearest net of a kind that still has room for a load
proc nearest_net {iterm nets kind {full 0}} {
    set place [pin_place $iterm]
    set best ""
    foreach net $nets {
        if {!$full && ([llength [net_loads $net]] >= $::metal_fanout || [worst_slew $net] > $::metal_local_slew)} {
            continue
        }
        foreach other [$net getITerms] {
            set reach [distance $place [pin_place $other]]
            if {$best eq "" || $reach < [lindex $best 0]} {
                set best [list $reach $net]
            }
        }
    }
    if {$best eq ""} {
        error "metal: no $kind net with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $best
}

proc free_buffer_near {place} {
    set best ""
    foreach inst [dict get $::spares $::metal_buffer] {
        set reach [distance $place [inst_place $inst]]
        if {$best eq "" || $reach < [lindex $best 0]} {
            set best [list $reach $inst]
        }
    }
    return [lindex $best 1]
}

# Free spares that invert their first input while the others stay on the
# group's tie low: inverters, NORs and XNORs, nearest first
proc inverting_spares {place reach count} {
    set found {}
    foreach master {sg13g2_inv_1 sg13g2_nor2_1 sg13g2_xnor2_1} {
        foreach inst [dict get $::spares $master] {
            set distance [distance $place [inst_place $inst]]
            if {$distance <= $reach} {
                lappend found [list $distance $inst]
            }
        }
    }
    set found [lsort -real -index 0 $found]
    if {[llength $found] < $count} {
        return {}
    }
    set insts {}
    foreach entry [lrange $found 0 [expr {$count - 1}]] {
        lappend insts [lindex $entry 1]
    }
    return $insts
}

# Two inverting spares in series between a net and the given loads
proc insert_pair {name net loads insts} {
    lassign $insts first second
    dict set ::cell_master ${name}_first [[$first getMaster] getName]
    dict set ::cell_master ${name}_second [[$second getMaster] getName]
    take_spare ${name}_first $first
    take_spare ${name}_second $second
    set middle [new_net "[$net getName]_inverted"]
    set output [new_net "[$net getName]_delayed"]
    $middle setSigType [$net getSigType]
    $output setSigType [$net getSigType]
    join_net [$first findITerm A] $net
    join_net [$first findITerm Y] $middle
    join_net [$second findITerm A] $middle
    join_net [$second findITerm Y] $output
    foreach iterm $loads {
        join_net $iterm $output
    }
}

# A gate's wire slows the tap's driver and the gate's clock edge. The delay
# that the wire from the tap's nearest pin adds, and the arrival at the
# gate's flops before any pair, from the tap's extracted arrival.
proc tap_delay {net place} {
    set driver [net_driver $net]
    set master [[[$driver getInst] getMaster] getName]
    set per_um [dict get $::metal_tap_wire_delay default]
    if {[dict exists $::metal_tap_wire_delay $master]} {
        set per_um [dict get $::metal_tap_wire_delay $master]
    }
    set wire ""
    foreach iterm [$net getITerms] {
        set reach [distance $place [pin_place $iterm]]
        if {$wire eq "" || $reach < $wire} {
            set wire $reach
        }
    }
    return [list [expr {$per_um * $wire}] $wire]
}

proc gate_arrival {net place} {
    set slowed [lindex [tap_delay $net $place] 0]
    return [expr {[dict get $::tap_arrivals [$net getName]] + (1.0 + $::metal_gate_slew_share) * $slowed
                  + $::metal_gate_delay}]
}

proc wanted_pairs {arrival {most ""}} {
    if {$most eq ""} {
        set most $::metal_clock_pairs
    }
    set early [expr {$::sink_target - $::metal_clock_early - $arrival}]
    return [expr {max(0, min($most, int(floor($early / $::metal_pair_delay + 0.5))))}]
}

# Pairs that the free inverting spares beside a gate can still make
proc free_pairs {place} {
    set count 0
    foreach master {sg13g2_inv_1 sg13g2_nor2_1 sg13g2_xnor2_1} {
        foreach inst [dict get $::spares $master] {
            if {[distance $place [inst_place $inst]] <= $::metal_clock_reach} {
                incr count
            }
        }
    }
    return [expr {min($::metal_clock_pairs, $count / 2)}]
}

# Of the clock taps with room within reach, and with no spare gate yet, the
# one whose arrival brings the new flops nearest the aim, with whole pairs
# of inverting spares behind the gate making up the rest. The delay that a
# gate's wire adds to release 1.1's sinks behind the tap counts against it.
proc timed_tap {iterm nets} {
    set place [pin_place $iterm]
    set best ""
    foreach net $nets {
        if {[llength [net_loads $net]] >= $::metal_fanout} {
            continue
        }
        set taken 0
        foreach load [net_loads $net] {
            if {[string match "${::spare_prefix}*" [[$load getInst] getName]]} {
                set taken 1
            }
        }
        lassign [tap_delay $net $place] slowed wire
        if {$taken || $wire > $::metal_tap_reach} {
            continue
        }
        set arrival [gate_arrival $net $place]
        set pairs [wanted_pairs $arrival [free_pairs $place]]
        set miss [expr {abs($::sink_target - $::metal_clock_early - $arrival - $pairs * $::metal_pair_delay)
                        + $::metal_pair_cost * $pairs + $slowed}]
        # A sink after release 1.1's latest widens the skew at once
        if {$arrival > $::start_latest - $::metal_clock_late} {
            set miss [expr {$miss + 1.0}]
        }
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $net]
        }
    }
    if {$best eq ""} {
        return [lindex [nearest_net $iterm $nets clk_core] 1]
    }
    return [lindex $best 1]
}

# Reach of a driver in um, from the settings' table
proc drive_reach {master} {
    if {[dict exists $::metal_drive_reach $master]} {
        return [dict get $::metal_drive_reach $master]
    }
    return [dict get $::metal_drive_reach default]
}

# The scan enable tree and the reset tree are full nearly everywhere. Where
# no net with room lies within reach, a group buffer takes over the nearest
# load of the nearest net and drives it with the new pins.
set branches {}
proc local_net {iterm kind} {
    set nets [dict get $::local_nets $kind]
    if {$kind eq "clk_core"} {
        return [timed_tap $iterm $nets]
    }
    lassign [nearest_net $iterm $nets $kind] reach net
    if {$reach <= $::metal_reach || $kind ni $::branch_kinds} {
        return $net
    }
    # The buffer takes the place of one load of a net of the kind, and drives
    # that load and the new pin. Of every such load and free buffer, the one
    # whose wires weigh least against the reach of the net's driver and of
    # the buffer is taken, so that a weak driver's wire stays short.
    set place [pin_place $iterm]
    set buffers [dict get $::spares $::metal_buffer]
    if {$buffers eq ""} {
        error "metal: no free $::metal_buffer left for a $kind branch"
    }
    set buffer_reach [drive_reach $::metal_buffer]
    set best ""
    foreach candidate $nets {
        set driver [net_driver $candidate]
        if {$driver eq "NULL"} {
            continue
        }
        set net_reach [drive_reach [[[$driver getInst] getMaster] getName]]
        foreach load [net_loads $candidate] {
            set load_place [pin_place $load]
            foreach inst $buffers {
                set buffer_place [inst_place $inst]
                set tap [distance $buffer_place $load_place]
                set cost [expr {$tap / $net_reach + ($tap + [distance $buffer_place $place]) / $buffer_reach}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $candidate $load $inst]
                }
            }
        }
    }
    lassign $best cost net moved buffer
    set name "${kind}_branch_[llength $::branches]"
    dict set ::cell_master $name $::metal_buffer
    take_spare $name $buffer
    $buffer setDoNotTouch 0
    set branch [new_net $name]
    $branch setDoNotTouch [$net isDoNotTouch]
    join_net $moved $branch
    join_net [$buffer findITerm A] $net
    join_net [$buffer findITerm X] $branch
    dict lappend ::local_nets $kind $branch
    lappend ::branches [list [$buffer getName] [$net getName] [[$moved getInst] getName]]
    return $branch
}

set branch_kinds {scan_en core_reset_n}
set local_nets [dict create \
    clk_core     [dict values $clock_taps] \
    scan_en      $scan_enable_nets \
    core_reset_n $reset_nets \
    logic_one    $tie_high_nets \
    logic_zero   $tie_low_nets]

foreach cell $change_cells {
    lassign $cell name master pins
    set inst [dict get $assigned $name]
    $inst setDoNotTouch 0
    foreach {pin port} $pins {
        set iterm [$inst findITerm $pin]
        if {$port eq "scan_link"} {
            continue
        } elseif {[dict exists $tap_nets $port]} {
            join_net $iterm [dict get $tap_nets $port]
        } elseif {[dict exists $tap_outputs $port]} {
            set net [new_net $port]
            join_net $iterm $net
            join_net [dict get $tap_outputs $port] $net
        } elseif {[dict exists $local_nets $port]} {
            continue
        } else {
            join_net $iterm [new_net $port]
        }
    }
}

# ----------------------------------------------------------------------------
# Slew of the touched nets
# ----------------------------------------------------------------------------
# Where a touched net's slew, estimated from the placement, passes the
# target, the free group buffer nearest its driver takes the new loads
proc worst_slew {net} {
    set worst 0.0
    foreach iterm [net_loads $net] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# A free group buffer takes the given loads of a net onto a new net
proc buffer_loads {name buffer net loads suffix} {
    dict set ::cell_master $name $::metal_buffer
    take_spare $name $buffer
    $buffer setDoNotTouch 0
    set output [new_net "[$net getName]_$suffix"]
    join_net [$buffer findITerm A] $net
    join_net [$buffer findITerm X] $output
    foreach iterm $loads {
        join_net $iterm $output
    }
}

set buffered {}
proc mend_slew {} {
    global buffered touched_nets added_pins metal_buffer_rounds metal_slew_target metal_buffer_reach \
        metal_buffer cell_master
    set unbuffered {}
    for {set round 0} {$round < $metal_buffer_rounds} {incr round} {
        estimate_parasitics -placement
        set worst ""
        foreach net [dict values $touched_nets] {
            if {[$net getSigType] ne "SIGNAL" || ![dict exists $added_pins [$net getName]] || [net_driver $net] eq "NULL"} {
                continue
            }
            set moved {}
            foreach iterm [dict get $added_pins [$net getName]] {
                if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
                    lappend moved $iterm
                }
            }
            set slew [worst_slew $net]
            if {[string match "*_buffered" [$net getName]] || [lsearch -exact -index 1 $buffered [$net getName]] >= 0
                    || [lsearch -exact -index 1 $unbuffered [$net getName]] >= 0} {
                continue
            }
            if {$moved ne "" && $slew > $metal_slew_target && ($worst eq "" || $slew > [lindex $worst 0])} {
                set worst [list $slew $net $moved]
            }
        }
        if {$worst eq ""} {
            break
        }
        lassign $worst slew net moved
        set buffer [free_buffer_near [pin_place [net_driver $net]]]
        if {$buffer eq "" || [distance [pin_place [net_driver $net]] [inst_place $buffer]] > $metal_buffer_reach} {
            lappend unbuffered [list [format %.3f $slew] [$net getName]]
            continue
        }
        buffer_loads "buffer_[llength $buffered]" $buffer $net $moved buffered
        lappend buffered [list [$buffer getName] [$net getName] [format %.3f $slew] [llength $moved]]
    }
    puts "metal: no buffer near the driver of [join $unbuffered {, }]"
}
estimate_parasitics -placement
set slews {}
foreach net [dict values $touched_nets] {
    if {[$net getSigType] eq "SIGNAL" && [net_driver $net] ne "NULL"} {
        lappend slews [list [format %.3f [worst_slew $net]] [$net getName]]
    }
}
puts "metal: worst estimated slews [lrange [lsort -real -decreasing -index 0 $slews] 0 9]"

# ----------------------------------------------------------------------------
# Clock, reset, scan enable and constants
# ----------------------------------------------------------------------------
# These pins join nets of their kind where they stand. Clocks and constants
# come first; the scan enable and reset pins, whose branches take group
# buffers, wait until the data nets have taken those that they need.
proc join_local {kinds} {
    foreach cell $::change_cells {
        lassign $cell name master pins
        set inst [dict get $::assigned $name]
        foreach {pin port} $pins {
            set iterm [$inst findITerm $pin]
            if {$port ni $kinds} {
                continue
            }
            # A constant low stays on the group's own tie
            if {$port eq "logic_zero" && [string match "${::spare_prefix}*_tie_net_*" [[$iterm getNet] getName]]} {
                continue
            }
            join_net $iterm [local_net $iterm $port]
        }
    }
}
join_local {clk_core logic_one logic_zero}

# ----------------------------------------------------------------------------
# Clock arrival of the new flops
# ----------------------------------------------------------------------------
# Where a gate's tap arrives too early for the aim, pairs of free inverting
# spares of the gate's own group, between the gate and its flops, delay
# them. The arrival is predicted from the tap's extracted arrival, and
# measured again once the change is routed.
set clock_pairs [dict create]
proc add_clock_pair {gate} {
    set gate_inst [dict get $::assigned $gate]
    set insts [inverting_spares [inst_place $gate_inst] $::metal_clock_reach 2]
    if {$insts eq ""} {
        return 0
    }
    begin_edit
    # The pair goes behind the pairs that the gate already has
    set pair [expr {[dict exists $::clock_pairs $gate] ? [dict get $::clock_pairs $gate] : 0}]
    set flop [dict get $::assigned [lindex [lsort [dict get $::gate_flops $gate]] 0]]
    set clock [[$flop findITerm CLK] getNet]
    $clock setSigType CLOCK
    insert_pair "${gate}_delay_$pair" $clock [net_loads $clock] $insts
    dict set ::clock_pairs $gate [expr {$pair + 1}]
    return 1
}

set gate_flops [dict create]
foreach gate_set $gate_sets {
    dict set gate_flops {*}$gate_set
}
set predicted [dict create]
set clock_delays {}
foreach gate_set [lsort -index 0 $gate_sets] {
    lassign $gate_set gate flops
    set gate_inst [dict get $assigned $gate]
    set tap [[$gate_inst findITerm CLK] getNet]
    set arrival [gate_arrival $tap [pin_place [$gate_inst findITerm CLK]]]
    set wanted [wanted_pairs $arrival]
    for {set pair 0} {$pair < $wanted && [add_clock_pair $gate]} {incr pair} {
        set arrival [expr {$arrival + $metal_pair_delay}]
    }
    dict set predicted $gate $arrival
    lappend clock_delays [list $gate $pair [format %.3f $arrival]]
}
puts "metal: inverter pairs and predicted arrival by gate [join $clock_delays {, }]"

# ----------------------------------------------------------------------------
# Scan links
# ----------------------------------------------------------------------------
# Each group's new flops are passed into a clk_core chain link, a net from
# one chain flop's output to the next one's scan input. The new flops sit
# behind a gate on a clock leaf, while most flops nearby sit deeper behind
# gated trees, so the nearest link whose next flop is clocked enough earlier
# than the new ones is cut. The flop before them launches through its own
# clock-to-output time, which covers the gate.
set scan_links {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
        continue
    }
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "SCD" || [string match "${spare_prefix}*" [$inst getName]]} {
            continue
        }
        if {[[$inst findITerm CLK] getNet] in $clock_nets && [[[$driver getInst] findITerm CLK] getNet] in $clock_nets} {
            lappend scan_links $iterm
        }
    }
}
puts "metal: [llength $scan_links] clk_core chain links"

set stitched {}
foreach gate_set [lsort -index 0 $gate_sets] {
    lassign $gate_set gate flops
    set place [inst_place [dict get $assigned $gate]]
    set new_clock [dict get $predicted $gate]
    set nearest ""
    set best ""
    foreach iterm $scan_links {
        set reach [distance $place [pin_place $iterm]]
        if {$nearest eq "" || $reach < [lindex $nearest 0]} {
            set nearest [list $reach $iterm 0.0 3 0.0]
        }
        if {$reach > $metal_link_reach} {
            continue
        }
        # Near links that keep the margin come first, then far ones, then
        # the best margin
        set link_clock [start_arrival [$iterm getInst]]
        if {$link_clock eq ""} {
            continue
        }
        set margin [expr {$new_clock - $link_clock}]
        set rank [expr {$margin < $metal_link_margin ? 2 : ($reach > $metal_link_near ? 1 : 0)}]
        set key [expr {$rank == 2 ? -$margin : $reach}]
        if {$best eq "" || $rank < [lindex $best 3] || ($rank == [lindex $best 3] && $key < [lindex $best 4])} {
            set best [list $reach $iterm $margin $rank $key]
        }
    }
    if {$best eq ""} {
        set best $nearest
    }
    set next_input [lindex $best 1]
    set scan_links [lsearch -all -inline -not -exact $scan_links $next_input]
    set link [$next_input getNet]
    foreach flop [lsort $flops] {
        set inst [dict get $assigned $flop]
        join_net [$inst findITerm SCD] $link
        set link [[$inst findITerm Q] getNet]
    }
    join_net $next_input $link
    lappend stitched [list $gate [[$next_input getInst] getName] [format %.1f [lindex $best 0]] [format %.3f [lindex $best 2]]]
}
puts "metal: scan links cut [join $stitched {, }]"

# Slew is judged once the scan links load the new flops' outputs, and the
# scan enable and reset branches take the group buffers left
mend_slew
puts "metal: buffered [join $buffered {, }]"
join_local {scan_en core_reset_n}

# A spare tie whose every load the change took is left open like the other
# spare outputs, since a net with a driver alone has no parasitics. Hold
# mending can take a tie's last load later, so this runs again at the end.
proc remove_emptied_ties {} {
    set emptied {}
    foreach net [$::block getNets] {
        if {[string match "${::spare_prefix}*_tie_net_*" [$net getName]] && [net_loads $net] eq ""} {
            lappend emptied $net
        }
    }
    foreach net $emptied {
        dict unset ::touched_nets [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $inst setDoNotTouch $held
        }
        odb::dbNet_destroy $net
    }
    return [llength $emptied]
}
puts "metal: [remove_emptied_ties] spare tie nets left without loads and removed"

# ----------------------------------------------------------------------------
# Checks before routing
# ----------------------------------------------------------------------------
foreach net [dict values $touched_nets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [net_loads $net]] > $metal_fanout} {
        error "metal: [$net getName] drives [llength [net_loads $net]] loads"
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "metal: cell $name was added"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "metal: cell $name moved or changed"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "metal: cells were removed"
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
proc route_touched {round} {
    set ::editing 0
    foreach net [dict values $::touched_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "metal: [dict size $::touched_nets] nets touched"
    global_route -end_incremental -congestion_report_file $::report_dir/congestion_$round.rpt
    detailed_route -output_drc $::report_dir/route_drc_$round.rpt -or_seed $::route_seed \
        -bottom_routing_layer $::bottom_signal_layer -top_routing_layer $::top_signal_layer
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::metal_dir/final.spef
    read_spef  $::metal_dir/final.spef
}
# A long net of the change is routed with free tracks beside it, since on
# these nets the coupling to neighbours is much of the load that slows the
# edge of a weak driver
create_ndr -name change_spaced -spacing $metal_spaced_rule
set spaced {}
foreach net [dict values $touched_nets] {
    if {[$net getSigType] ne "SIGNAL" || [net_driver $net] eq "NULL"} {
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [pin_place $iterm]
    }
    if {[pins_span $points] > $metal_spaced_span} {
        assign_ndr -ndr change_spaced -net [$net getName]
        lappend spaced [$net getName]
    }
}
puts "metal: [llength $spaced] nets of the change routed with free tracks beside them"

route_touched 0

# ----------------------------------------------------------------------------
# Clock arrival of the new flops, routed
# ----------------------------------------------------------------------------
# The routed and extracted arrival of each gate's flops is held against the
# aim above release 1.1's earliest sink in the same extraction, and a gate
# whose flops still come early by more than half a pair gets one more pair
proc new_flop_arrival {gate} {
    set flop [dict get $::assigned [lindex [lsort [dict get $::gate_flops $gate]] 0]]
    return [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
}

for {set round 1} {$round <= $metal_clock_rounds} {incr round} {
    lassign [start_window [sink_arrivals]] earliest latest
    set aim [expr {$earliest + $metal_clock_offset}]
    set measured {}
    set added {}
    foreach gate_set [lsort -index 0 $gate_sets] {
        set gate [lindex $gate_set 0]
        set arrival [new_flop_arrival $gate]
        lappend measured [list $gate [format %.3f $arrival]]
        set pairs [expr {[dict exists $clock_pairs $gate] ? [dict get $clock_pairs $gate] : 0}]
        if {$aim - $arrival > $metal_pair_delay / 2 && $pairs < $metal_clock_pairs} {
            if {[add_clock_pair $gate]} {
                lappend added $gate
            }
        }
    }
    puts [format "metal: clock round %d, release 1.1's sinks from %.3f to %.3f ns, aim %.3f ns" $round $earliest $latest $aim]
    puts "metal: new flops routed at [join $measured {, }]"
    puts "metal: pairs added behind [join $added {, }]"
    if {$added eq ""} {
        break
    }
    route_touched clock_$round
}

# ----------------------------------------------------------------------------
# Slew of the touched nets, routed
# ----------------------------------------------------------------------------
# The placement's estimate read the routed slew up to half as high again,
# so each touched net is judged once more on the extracted parasitics. The
# change's loads of a net over the target move behind the free group buffer
# nearest its driver, or, where the driver is weaker than an inverter, behind
# two free inverting spares beside the driver. Then the nets are routed again.

set routed_buffers {}
for {set round 1} {$round <= $metal_slew_rounds} {incr round} {
    set over {}
    foreach net [dict values $touched_nets] {
        if {[$net getSigType] ne "SIGNAL" || [net_driver $net] eq "NULL" || ![dict exists $added_pins [$net getName]]} {
            continue
        }
        set slew [worst_slew $net]
        if {$slew > $metal_routed_slew} {
            lappend over [list $slew $net]
        }
    }
    set mended 0
    set unmended {}
    foreach entry [lsort -real -decreasing -index 0 $over] {
        lassign $entry slew net
        set moved {}
        foreach iterm [dict get $added_pins [$net getName]] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq $net && $iterm ni $moved} {
                lappend moved $iterm
            }
        }
        if {$moved eq ""} {
            lappend unmended [list [format %.3f $slew] [$net getName]]
            continue
        }
        set driver [net_driver $net]
        set place [pin_place $driver]
        set buffer [free_buffer_near $place]
        set name "routed_buffer_[llength $routed_buffers]"
        if {$buffer ne "" && [distance $place [inst_place $buffer]] <= $metal_buffer_reach} {
            begin_edit
            buffer_loads $name $buffer $net $moved rebuffered
            lappend routed_buffers [list [$buffer getName] [$net getName] [format %.3f $slew] [llength $moved]]
            incr mended
            continue
        }
        set master [[[$driver getInst] getMaster] getName]
        set insts [inverting_spares $place $metal_clock_reach 2]
        if {[drive_reach $master] < $metal_pair_gain * [drive_reach sg13g2_inv_1] && $insts ne ""} {
            begin_edit
            insert_pair $name $net $moved $insts
            lappend routed_buffers [list "[[lindex $insts 0] getName] [[lindex $insts 1] getName]" [$net getName] \
                [format %.3f $slew] [llength $moved]]
            incr mended
            continue
        }
        lappend unmended [list [format %.3f $slew] [$net getName]]
    }
    puts "metal: slew round $round, [llength $over] nets over $metal_routed_slew ns, $mended mended"
    puts "metal: no free buffer or inverting pair by the driver of [join $unmended {, }]"
    if {$mended == 0} {
        break
    }
    route_touched slew_$round
}
puts "metal: routed slew buffers [join $routed_buffers {, }]"

# ----------------------------------------------------------------------------
# Hold at the touched pins
# ----------------------------------------------------------------------------
# A register input that the change joined and that misses hold gets the
# free group buffer nearest to it in front, or else two free inverters, and
# is routed again
proc hold_misses {} {
    set misses {}
    foreach net [dict values $::touched_nets] {
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] eq "CLK"} {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} {
                continue
            }
            set slack [get_property $pin slack_min]
            if {$slack < $::metal_hold_margin} {
                lappend misses [list $slack $iterm]
            }
        }
    }
    return [lsort -real -index 0 $misses]
}

set hold_buffers {}
set hold_unmended {}
for {set round 1} {$round <= $metal_hold_rounds} {incr round} {
    set misses [hold_misses]
    puts "metal: round $round, hold misses [llength $misses]"
    if {$misses eq ""} {
        break
    }
    set placed_before [llength $hold_buffers]
    foreach miss $misses {
        lassign $miss slack iterm
        set place [pin_place $iterm]
        set endpoint [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set buffer [free_buffer_near $place]
        set name "hold_[llength $hold_buffers]"
        set source [$iterm getNet]
        if {$buffer ne "" && [distance $place [inst_place $buffer]] <= $metal_hold_reach} {
            begin_edit
            dict set cell_master $name $metal_buffer
            take_spare $name $buffer
            set output [new_net "[$source getName]_held"]
            join_net [$buffer findITerm A] $source
            join_net [$buffer findITerm X] $output
            join_net $iterm $output
            lappend hold_buffers [list [$buffer getName] $endpoint [format %.3f $slack]]
            continue
        }
        # Without a group buffer in reach, two free inverting spares serve
        set insts [inverting_spares $place $metal_hold_reach 2]
        if {$insts eq ""} {
            lappend hold_unmended [list [format %.3f $slack] $endpoint]
            continue
        }
        begin_edit
        insert_pair $name $source [list $iterm] $insts
        lappend hold_buffers [list "[[lindex $insts 0] getName] [[lindex $insts 1] getName]" $endpoint [format %.3f $slack]]
    }
    if {[llength $hold_buffers] == $placed_before} {
        break
    }
    route_touched $round
}
puts "metal: hold buffers [join $hold_buffers {, }]"
puts "metal: hold misses without a buffer or inverters in reach [join [lsort -unique $hold_unmended] {, }]"
puts "metal: hold misses left [llength [hold_misses]]"

puts "metal: [remove_emptied_ties] more spare tie nets left without loads and removed"
if {$editing} {
    error "metal: edits left unrouted"
}

check_antennas -report_file $report_dir/antenna.rpt
foreach inst [$block getInsts] {
    if {[dict get $start_cells [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "metal: the router moved [$inst getName]"
    }
}

# Used spares and the tie nets they leave stay untouchable
dict for {name inst} $assigned {
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------
set used_file [open $metal_dir/spares_used.tsv w]
puts $used_file "instance\tmaster\tgroup\tfunction\tconnections"
foreach name [lsort -dictionary [dict keys $assigned]] {
    set inst [dict get $assigned $name]
    regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> group
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set net [$iterm getNet]
            lappend connections "[[$iterm getMTerm] getName]=[expr {$net eq {NULL} ? {-} : [$net getName]}]"
        }
    }
    puts $used_file "[$inst getName]\t[[$inst getMaster] getName]\t$group\t$name\t[join $connections { }]"
}
close $used_file
set type_counts [dict create]
dict for {name inst} $assigned {
    dict incr type_counts [[$inst getMaster] getName]
}
puts "metal: spares used [dict size $assigned]: $type_counts"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      $metal_dir/final.odb
write_def     $metal_dir/final.def
write_verilog $metal_dir/final.v

set slack_report $report_dir/final_slack.rpt
file delete $slack_report
report_scene_slack
report_scene_slack $slack_report
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt

# Slew of every touched net, worst first
set slews {}
foreach net [dict values $touched_nets] {
    if {[$net getSigType] eq "SIGNAL" && [net_driver $net] ne "NULL"} {
        lappend slews [list [format %.3f [worst_slew $net]] [$net getName]]
    }
}
set slew_file [open $report_dir/touched_slews.rpt w]
foreach entry [lsort -real -decreasing -index 0 $slews] {
    puts $slew_file $entry
}
close $slew_file
puts "metal: worst slews of touched nets [lrange [lsort -real -decreasing -index 0 $slews] 0 4]"
