# ============================================================================
# cts.tcl  Clock trees, then setup and hold repair
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
read_db $results_dir/place.odb
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] path_groups.tcl]

# ----------------------------------------------------------------------------
# Constant nets
# ----------------------------------------------------------------------------
# The placement leaves tie cells behind trees of buffers and inverters that
# span hundreds of microns. The timer computes no slew on a constant net, so
# repair never sizes them, and sign-off found 2.0 ns at the far end of one.
# Every tree is taken apart, and its loads get tie cells of their own, one to
# at most eight loads of a tile.

# Loads below any buffers and inverters as {pin value}, with those cells
proc constant_tree {net value} {
    set leaves {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(inv|buf)_\d+$} [[$inst getMaster] getName] -> kind]} {
            lappend leaves [list $iterm $value]
            continue
        }
        lappend cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                set next_value [expr {$kind eq "inv" ? !$value : $value}]
                lassign [constant_tree [$output getNet] $next_value] more_leaves more_cells
                set leaves [concat $leaves $more_leaves]
                set cells [concat $cells $more_cells]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lappend leaves [list $bterm $value]
    }
    return [list $leaves $cells]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_master [dict create]
set tie_pin [dict create]
foreach {value cell pin} $tie_cells {
    dict set tie_master $value [[ord::get_db] findMaster $cell]
    dict set tie_pin $value $pin
}

set leaves {}
set old_cells {}
set old_nets {}
# Spare groups keep their own tie cells
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match "$spare_prefix*" [$inst getName]]} {
        continue
    }
    foreach {value tie_cell pin} $tie_cells {
        if {$cell ne $tie_cell} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        lappend old_cells $inst
        if {$net ne "NULL"} {
            lassign [constant_tree $net $value] tree_leaves tree_cells
            set leaves [concat $leaves $tree_leaves]
            set old_cells [concat $old_cells $tree_cells]
        }
    }
}
foreach inst $old_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend old_nets [$iterm getNet]
        }
    }
}

# Ports keep their own net, every other load is grouped by value and tile
set tile [expr {round($tie_tile * $dbu)}]
set groups [dict create]
set port_leaves {}
foreach leaf $leaves {
    lassign $leaf pin value
    if {[string match *dbBTerm* $pin]} {
        lappend port_leaves $leaf
        continue
    }
    $pin disconnect
    lassign [$pin getAvgXY] found x y
    dict lappend groups [list $value [expr {$x / $tile}] [expr {$y / $tile}]] [list $pin $x $y]
}
foreach inst $old_cells {
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $old_nets] {
    if {[llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set tie_count 0
proc place_tie {value x y} {
    set master [dict get $::tie_master $value]
    set inst [odb::dbInst_create $::block $master "constant_tie_$::tie_count"]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    incr ::tie_count
    return [$inst findITerm [dict get $::tie_pin $value]]
}
dict for {key members} $groups {
    set value [lindex $key 0]
    for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
        set group [lrange $members $first [expr {$first + $tie_fanout - 1}]]
        set x_sum 0
        set y_sum 0
        foreach member $group {
            lassign $member pin x y
            incr x_sum $x
            incr y_sum $y
        }
        set output [place_tie $value [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
        set net [odb::dbNet_create $block "constant_net_$tie_count"]
        $output connect $net
        foreach member $group {
            [lindex $member 0] connect $net
        }
    }
}
foreach leaf $port_leaves {
    lassign $leaf bterm value
    set box [$bterm getBBox]
    set output [place_tie $value [$box xCenter] [$box yCenter]]
    $output connect [$bterm getNet]
}
puts "constant nets: [llength $old_cells] tie and tree cells and [llength $leaves] loads, now $tie_count tie cells"

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Scan enable and test mode trees
# ----------------------------------------------------------------------------
# Both modes hold these ports constant, so the timer sees no slew on their
# trees either, and setup repair shrank their buffers until one far load saw
# 1.35 ns at sign-off. The trees keep the cells that the placement gave them.
set held_cells 0
foreach port $held_ports {
    set net [[$block findBTerm $port] getNet]
    $net setDoNotTouch 1
    foreach inst [lindex [constant_tree $net 0] 1] {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        incr held_cells
    }
}
puts "held trees: $held_cells cells below $held_ports"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# The tree is balanced without regard to the data paths.
clock_tree_synthesis {*}[clock_tree_options] -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter
detailed_placement

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc -mode func  $sdc_file
read_sdc -mode shift $shift_sdc_file

# ----------------------------------------------------------------------------
# Bank clock lead
# ----------------------------------------------------------------------------
# At 135 MHz the bank read leaves only 0.04 ns for the wire to the capture
# registers, so each bank is clocked ahead of its capture registers by the
# planned offset. The balanced tree gives each pair of banks a leaf buffer of
# its own, which is made stronger, and which takes its clock one level
# further up the tree, round by round, until the pair's offset is met on the
# placement's estimates. The tree builder's own skew on purpose, asked for
# the same lead, sized up the whole tree for 1.1 mW more at 120 MHz, clock
# buffers ahead of the capture registers cost 0.9 mW, and banks taking the
# clock ahead of their leaf buffer saw up to 0.27 ns of slew (run grade_2).

# Bank, clock pin and capture clock pins of every bank
proc bank_clock_sinks {} {
    set sinks {}
    foreach bank [get_cells -hierarchical *u_macro] {
        set name [get_full_name $bank]
        set parts [split $name .]
        set side [string index [lindex $parts end-1] end]
        set prefix [join [lrange $parts 0 end-2] .]
        set captures [get_pins -of_objects [get_cells $prefix.capture_${side}*] -filter "name == CLK"]
        lappend sinks [list $name [get_pins $name/A_CLK] $captures]
    }
    return $sinks
}

proc pin_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Earliest capture clock arrival less the bank's
proc bank_offset {sink} {
    lassign $sink name clock_pin captures
    set earliest [tcl::mathfunc::min {*}[lmap pin $captures {pin_arrival $pin}]]
    return [expr {$earliest - [pin_arrival $clock_pin]}]
}

proc report_bank_offsets {} {
    set offsets [lmap sink [bank_clock_sinks] {bank_offset $sink}]
    puts [format "bank clock offsets %.3f to %.3f ns, planned %.3f ns" \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $::bank_clock_offset]
}

# Leaf buffer that drives a bank's clock pin
proc bank_leaf_buffer {sink} {
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $sink 1]] -filter "direction == output"]
    return [get_full_name [get_cells -of_objects $driver]]
}

# Latest clock arrival at any register but the banks
proc latest_register_clock {} {
    set latest 0.0
    foreach pin $::register_clock_pins {
        set latest [expr {max($latest, [pin_arrival $pin])}]
    }
    return $latest
}

# Smallest offset and bank clock arrival of a pair of banks
proc pair_timing {sinks} {
    set offset [tcl::mathfunc::min {*}[lmap sink $sinks {bank_offset $sink}]]
    set arrival [tcl::mathfunc::min {*}[lmap sink $sinks {pin_arrival [lindex $sink 1]}]]
    return [list $offset $arrival]
}

proc lead_bank_clocks {} {
    set block [ord::get_db_block]
    foreach size $::bank_leaf_buffers {
        if {[get_lib_cells */$size] eq ""} {
            error "bank clock lead: no cell $size"
        }
    }
    # Every sink but the banks: register clock pins and the spare groups'
    # clock gates, which the tree clocks too
    set ::register_clock_pins {}
    foreach pin [get_fanout -from [get_ports clk_core] -endpoints_only -flat] {
        if {[get_property $pin is_register_clock] && [get_property $pin name] ne "A_CLK"} {
            lappend ::register_clock_pins $pin
        }
    }
    lassign $::spare_clock_gate gate_cell gate_clock_pin
    foreach inst [$block getInsts] {
        if {[string match "$::spare_prefix*" [$inst getName]] && [[$inst getMaster] getName] eq $gate_cell} {
            lappend ::register_clock_pins [get_pins "[$inst getName]/$gate_clock_pin"]
        }
    }
    set leaves [dict create]
    foreach sink [bank_clock_sinks] {
        dict lappend leaves [bank_leaf_buffer $sink] $sink
    }
    dict for {leaf sinks} $leaves {
        replace_cell [get_cells $leaf] [lindex $::bank_leaf_buffers end]
    }
    estimate_parasitics -placement
    report_bank_offsets
    # No bank may come earlier than the skew budget allows
    set earliest [expr {[latest_register_clock] - $::bank_skew_budget}]
    set moved 0
    set held 0
    set full 0
    for {set round 1} {$round <= $::bank_lead_rounds} {incr round} {
        set moves {}
        dict for {leaf sinks} $leaves {
            if {[lindex [pair_timing $sinks] 0] >= $::bank_clock_offset} {
                continue
            }
            # The leaf buffer takes the clock one level further up the tree
            set input [[$block findInst $leaf] findITerm A]
            set net [$input getNet]
            set upper [[$net getFirstOutput] getInst]
            if {![string match sg13g2_buf_* [[$upper getMaster] getName]]} {
                continue
            }
            # unless that net already drives as many loads as the fanout limit
            set target [[$upper findITerm A] getNet]
            if {[llength [$target getITerms]] - 1 >= $::clock_fanout_limit} {
                incr full
                continue
            }
            # and stands by that level's buffer, so that the long wire to the
            # banks hangs on the strong leaf buffer, not on the upper net
            set inst [$block findInst $leaf]
            set place [$inst getLocation]
            $input disconnect
            $input connect [[$upper findITerm A] getNet]
            $inst setLocation {*}[$upper getLocation]
            lappend moves [list $leaf $input $net $place]
        }
        if {[llength $moves] == 0} {
            break
        }
        estimate_parasitics -placement
        foreach move $moves {
            lassign $move leaf input net place
            if {[lindex [pair_timing [dict get $leaves $leaf]] 1] < $earliest} {
                $input disconnect
                $input connect $net
                [$block findInst $leaf] setLocation {*}$place
                dict unset leaves $leaf
                incr held
            } else {
                incr moved
            }
        }
        estimate_parasitics -placement
    }
    # Pairs past the offset get weaker leaf buffers while they keep it
    foreach size [lreverse [lrange $::bank_leaf_buffers 0 end-1]] {
        set trials {}
        dict for {leaf sinks} $leaves {
            lassign [pair_timing $sinks] offset arrival
            if {$offset > $::bank_clock_offset + $::bank_offset_tolerance || $arrival < $earliest} {
                set cell [get_cells $leaf]
                lappend trials [list $leaf [get_property $cell ref_name]]
                replace_cell $cell $size
            }
        }
        estimate_parasitics -placement
        set kept 0
        foreach trial $trials {
            lassign $trial leaf previous
            if {[lindex [pair_timing [dict get $leaves $leaf]] 0] < $::bank_clock_offset} {
                replace_cell [get_cells $leaf] $previous
            } else {
                incr kept
            }
        }
        estimate_parasitics -placement
        puts "bank clock lead: $kept of [llength $trials] leaf buffers now $size"
    }
    report_bank_offsets
    puts [format "bank clock lead: %d moves up the tree, %d held back by the skew budget (earliest %.3f ns),\
        %d by the fanout limit" $moved $held $earliest $full]
}
# A derivative without a planned offset keeps the balanced tree
if {$bank_clock_offset > 0.0} {
    lead_bank_clocks
} else {
    report_bank_offsets
}
detailed_placement
hold_bank_margin

estimate_parasitics -placement

report_clock_latency -clocks clk_core -scenes func_slow
report_clock_skew -clocks clk_core -scenes func_slow
report_scene_slack

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_and_legalize

estimate_parasitics -placement
report_scene_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_path_groups

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $results_dir/cts.odb
write_def $results_dir/cts.def
