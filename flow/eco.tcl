# ============================================================================
# eco.tcl  Slew and hold ECO of the automotive stepping
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set ::env(CLK_CORE_PERIOD) $eco_clock_period

set base_dir [flow_setting ECO_BASE_DIR $results_dir]
set eco_dir  [flow_setting ECO_DIR      $project_root/build/eco]
set report_dir $eco_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Routed base database and the stepping's constraints
# ----------------------------------------------------------------------------
read_db $base_dir/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] timing.tcl]
foreach mode {func shift} {
    set_mode $mode
    source $eco_sdc_file
}
set_mode func

extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/base.spef
read_spef  $eco_dir/base.spef

report_scene_slack
report_check_types -max_slew -violators -scenes {func_slow shift_slow}

# ----------------------------------------------------------------------------
# Cells that the stepping keeps
# ----------------------------------------------------------------------------
# Flops, clock gates, the clock tree, the banks and the spare cells are
# neither resized nor moved, so their nets are mended by buffering only.
set block [ord::get_db_block]
set sequential_masters {}
foreach cell [get_lib_cells -filter "is_sequential == true" */*] {
    lappend sequential_masters [get_name $cell]
}
set sequential_masters [lsort -unique $sequential_masters]
puts "eco: sequential masters $sequential_masters"
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend kept $inst
        continue
    }
    if {[$master isFiller] || [$master getType] ne "CORE"} {
        continue
    }
    if {[$master getName] in $sequential_masters || [string match "$spare_prefix*" [$inst getName]]} {
        lappend kept $inst
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend kept $inst
            break
        }
    }
}
# The base holds the scan enable and test mode trees whole, since the timer
# sees no slew on them under case analysis. Here they are repaired as any
# other net, the ports' own nets included.
set released 0
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        incr released
    }
}
puts "eco: $released held cells and nets released"
foreach inst $kept {
    set_dont_touch [get_cells [$inst getName]]
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [string match "$spare_prefix*" [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
puts "eco: [llength $kept] cells kept"

# Each base cell's master and place, to find what the ECO changes
set base_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# The fillers are noted and taken out, and each one that nothing overlaps
# afterwards goes back unchanged
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

# ----------------------------------------------------------------------------
# Slew and hold repair
# ----------------------------------------------------------------------------
global_route -start_incremental

# Base cells by row, to see whether a resized cell still fits where it stands
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_cells [dict create]
dict for {name place} $base_cells {
    lassign $place master_name x y
    set master [[ord::get_db] findMaster $master_name]
    if {[string match CORE* [$master getType]]} {
        dict lappend row_cells $y [list $x [expr {$x + [$master getWidth]}] $name]
    }
}

proc fits_in_place {inst place} {
    lassign $place master_name x y
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    set inside 0
    foreach span [dict get $::row_spans $y] {
        lassign $span row_left row_right
        if {$row_left <= $x && $right <= $row_right} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    foreach other [dict get $::row_cells $y] {
        lassign $other left other_right name
        if {$name ne [$inst getName] && $left < $right && $other_right > $x} {
            return 0
        }
    }
    return 1
}

# Repair may move a cell that it resizes. A resized cell keeps its base place
# where the larger cell fits there, and elsewhere gets its base size back, so
# that the next round buffers its net.
# The timer gives the held trees no slew under case analysis, so the
# analysis is lifted while their slew is repaired
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $held_ports]
}

set resized {}
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
    repair_design -slew_margin $eco_slew_margin -case_ports
    set reverted 0
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_cells $name]} {
            continue
        }
        set place [dict get $base_cells $name]
        if {[lindex $place 0] ne [[$inst getMaster] getName]} {
            if {[fits_in_place $inst $place]} {
                lappend resized $inst
            } else {
                replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $place 0]] 0]
                set_dont_touch [get_cells $name]
                incr reverted
            }
        }
        # A moved cell may have taken another row's orientation
        $inst setOrient [lindex $place 3]
        $inst setLocation [lindex $place 1] [lindex $place 2]
    }
    puts "eco: round $round, [llength $resized] resized in place, $reverted given back their size"
    if {$reverted == 0} {
        break
    }
}
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports $held_ports]
}
set_mode func

repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent
report_scene_slack

# ----------------------------------------------------------------------------
# Legalize new cells only
# ----------------------------------------------------------------------------
set changed_cells {}
set base_status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        lappend changed_cells $inst
    } else {
        lassign [dict get $base_cells $name] master_name x y orient
        if {$master_name ne [[$inst getMaster] getName]} {
            lappend changed_cells $inst
        }
        # Hold repair can move a base cell again that slew repair had moved
        $inst setOrient $orient
        $inst setLocation $x $y
        lappend base_status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $base_status {
    $inst setPlacementStatus $status
}
check_placement -verbose -report_file_name $report_dir/placement.rpt

# ----------------------------------------------------------------------------
# Fillers back
# ----------------------------------------------------------------------------
set restored 0
foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set box [odb::Rect "" $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    set free 1
    foreach inst $changed_cells {
        set other [$inst getBBox]
        if {[$other xMin] < [expr {$x + [$master getWidth]}] && [$other xMax] > $x \
                && [$other yMin] < [expr {$y + [$master getHeight]}] && [$other yMax] > $y} {
            set free 0
            break
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/filled.rpt
puts "eco: [llength $fillers] fillers noted, $restored restored"

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------
set touched_nets [dict create]
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched_nets [$net getName] $net
        }
    }
}
foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed_cells] cells added or resized, [dict size $touched_nets] nets rerouted"

global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/route_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer
check_antennas -report_file $report_dir/antenna.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/final.spef
read_spef  $eco_dir/final.spef

# Paths and corner views of the stepping come with its hand-off views
set slack_report $report_dir/final_slack.rpt
file delete $slack_report
report_scene_slack
report_scene_slack $slack_report
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
report_design_area
