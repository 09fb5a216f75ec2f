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
foreach pass {1 2} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $results_dir/route_repair.spef
    read_spef  $results_dir/route_repair.spef
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $slew_margin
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
