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

# At 135 MHz the bank read leaves only 0.04 ns for the wire to the capture
# registers, so the banks are clocked ahead of the rest by the planned offset.
# The tree builds each bank clock pin's latency as skew and then removes it.
# Otherwise the tree is balanced without regard to the data paths. Timed, it
# clocked the banks 0.5 ns ahead of their input registers, which the skew
# limit counts.
set bank_clock_pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK"]
foreach mode {func shift} {
    set_mode $mode
    set_clock_latency -$bank_clock_offset $bank_clock_pins
}
set_mode func
clock_tree_synthesis -latency_as_skew -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew \
    -no_timing
detailed_placement

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc -mode func  $sdc_file
read_sdc -mode shift $shift_sdc_file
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
