# ============================================================================
# route.tcl  Global route, repair, fillers and detailed route
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Clock tree database
# ----------------------------------------------------------------------------
read_db $results_dir/cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
hold_bank_margin

# ----------------------------------------------------------------------------
# Diodes at the banks
# ----------------------------------------------------------------------------
# The banks' abstract carries no antenna figures, so the router judges neither
# the gate behind a bank input nor the wire from a bank output to the gate it
# drives, and the check passes where the GDS may not. Every bank input and
# every load of a bank output gets a diode beside it. Clock pins and the
# short nets of tie cells are left out.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set tie_masters {}
foreach {value cell pin} $tie_cells {
    lappend tie_masters $cell
}
set diode_pins {}
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $bank_master} {
        continue
    }
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $tie_masters} {
                set tied 1
            }
        }
        if {$tied} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend diode_pins $iterm
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend diode_pins $load
            }
        }
    }
}
set diode_count 0
foreach pin $diode_pins {
    lassign [$pin getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master "bank_diode_$diode_count"]
    $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$pin getNet]
    incr diode_count
}
puts "bank diodes: $diode_count"
global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results_dir/congestion.rpt

estimate_parasitics -global_routing
report_scene_slack

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
repair_and_legalize

global_route -congestion_report_file $results_dir/congestion.rpt
estimate_parasitics -global_routing
report_scene_slack

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# Fillers go in before the detailed route, which then sees every Metal1 shape
filler_placement $fill_cells
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $results_dir/route_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer
check_antennas

# ----------------------------------------------------------------------------
# Slew repair on the routed nets
# ----------------------------------------------------------------------------
# Global routing leaves overflow in the gaps between the banks, and the
# detailed router takes some nets that cross a gap the long way round, past
# what repair saw on the global routes. Such nets are buffered on their
# extracted wires and routed again. The timer sees the extraction only once
# it is read back, and without it repair would judge the placement's
# estimate. The incremental route can take another net round a gap in turn,
# so a second pass looks again.
#
# scan_en and test_mode are constant in both modes, so the timer computes no
# slew on their trees, which the placement built and the tree step holds,
# while sign-off judges their slew. With the ports' case analysis lifted for
# a moment, each tree buffer or inverter that drives a pin over the
# constraints' limit less the routed slew margin takes the next size up, and the
# case analysis is then set back as each mode had it.
proc held_tree_drivers {} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
            lappend drivers [list [$driver getInst] $net]
        }
    }
    return $drivers
}

proc held_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

proc size_held_trees {sdc_file} {
    set text [read [set channel [open $sdc_file]]]
    close $channel
    if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> limit]} {
        error "held trees: no set_max_transition in $sdc_file"
    }
    set limit [expr {$limit * (1.0 - $::route_slew_margin / 100.0)}]
    set ports [get_ports $::held_ports]
    set cases {}
    foreach mode {func shift} {
        set_mode $mode
        foreach port $ports {
            set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
            if {$value in {0 1}} {
                lappend cases [list $mode $port $value]
            }
        }
        unset_case_analysis $ports
    }
    set_mode func
    set sized 0
    for {set round 1} {$round <= 3} {incr round} {
        set swaps 0
        foreach item [held_tree_drivers] {
            lassign $item inst net
            if {[held_net_slew $net] <= $limit} {
                continue
            }
            regexp {^(sg13g2_(?:buf|inv)_)([0-9]+)$} [[$inst getMaster] getName] -> family size
            set larger [[ord::get_db] findMaster "$family[expr {$size * 2}]"]
            if {$larger eq "NULL"} {
                continue
            }
            $inst setDoNotTouch 0
            $inst swapMaster $larger
            $inst setDoNotTouch 1
            incr swaps
        }
        incr sized $swaps
        if {$swaps == 0} {
            break
        }
    }
    set worst [tcl::mathfunc::max 0.0 {*}[lmap item [held_tree_drivers] {held_net_slew [lindex $item 1]}]]
    foreach case $cases {
        lassign $case mode port value
        set_mode $mode
        set_case_analysis $value $port
    }
    set_mode func
    puts [format "held trees: %d drivers sized up, worst load slew %.3f ns against %.3f ns" $sized $worst $limit]
}

foreach pass {1 2} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $results_dir/route_repair.spef
    read_spef  $results_dir/route_repair.spef
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $route_slew_margin
    size_held_trees $sdc_file
    detailed_placement
    filler_placement $fill_cells
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $results_dir/route_repair_${pass}_drc.rpt -or_seed $route_seed \
        -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer
    check_antennas
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $results_dir/route.odb
write_def $results_dir/route.def
