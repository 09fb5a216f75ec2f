# ============================================================================
# place.tcl  Placement with scan stitching and design repair
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] path_groups.tcl]
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
read_db $results_dir/floorplan.odb
foreach lib $slow_lib_files {
    read_liberty $lib
}
read_sdc $sdc_file
# The clock tree will clock the banks ahead of the other sinks, which their
# latency stands for until then
set_clock_latency -$bank_clock_offset [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK"]
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# Global placement holds each fence's units in its area, and keeps every
# other cell out of it. A channel fence takes the west column and the
# channels, an east fence a strip of the east column beside the banks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fence_groups {}
if {[llength $place_fences] > 0} {
    set core [$block getCoreArea]
    set halo [expr {round($macro_halo * $dbu)}]
    set banks_west [$core xMax]
    set banks_east [$core xMin]
    set banks_south [$core yMax]
    set banks_north [$core yMin]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $bank_master} {
            set box [$inst getBBox]
            set banks_west [expr {min($banks_west, [$box xMin])}]
            set banks_east [expr {max($banks_east, [$box xMax])}]
            set banks_south [expr {min($banks_south, [$box yMin])}]
            set banks_north [expr {max($banks_north, [$box yMax])}]
            dict set rows [$box yMin] [list [$inst getOrient] [$box yMax]]
        }
    }
}
foreach fence $place_fences {
    lassign $fence name area units
    set region [odb::dbRegion_create $block $name]
    if {$area eq "channels"} {
        odb::dbBox_create $region [$core xMin] $banks_south $banks_west [$core yMax]
        # Each channel lies between a row facing south and the row below it
        set upper {}
        foreach y [lsort -integer -decreasing [dict keys $rows]] {
            lassign [dict get $rows $y] orient top
            if {$orient eq "MX" && $upper ne ""} {
                odb::dbBox_create $region $banks_west $top $banks_east $upper
            }
            set upper [expr {$orient eq "R0" ? $y : ""}]
        }
    } else {
        set west [expr {$banks_east + $halo}]
        odb::dbBox_create $region $west $banks_south \
            [expr {$west + round($place_east_width * $dbu)}] $banks_north
    }
    set group [odb::dbGroup_create $region $name]
    lappend fence_groups $group $region
    set members [dict create]
    foreach inst [$block getInsts] {
        foreach pattern $units {
            if {[string match $pattern [$inst getName]]} {
                dict set members $inst 1
                break
            }
        }
    }
    # Logic that synthesis took out of those units, such as the write
    # rotator, joins them where it drives fenced cells alone
    for {set round 0} {$round < $place_fence_rounds} {incr round} {
        set joined {}
        foreach inst [$block getInsts] {
            if {[dict exists $members $inst] || [$inst isFixed] || [[$inst getMaster] isBlock]
                || [$inst getGroup] ne "NULL"} {
                continue
            }
            set loads 0
            set outside 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        incr loads
                        if {![dict exists $members [$load getInst]]} {
                            incr outside
                        }
                    }
                }
            }
            if {$loads > 0 && $outside == 0} {
                lappend joined $inst
            }
        }
        foreach inst $joined {
            dict set members $inst 1
        }
    }
    dict for {inst flag} $members {
        $group addInst $inst
    }
    puts "place: [dict size $members] cells fenced in $name, [llength [$region getBoundaries]] boxes"
}

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -random_seed $place_seed
write_db  $results_dir/global_place.odb
write_def $results_dir/global_place.def

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
scan_stitch_chains
write_verilog $results_dir/scan.v

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
buffer_ports
global_placement -timing_driven -skip_initial_place -density $place_density \
    -random_seed $place_seed

# Repair may now place buffers anywhere
foreach {group region} $fence_groups {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Capture registers
# ----------------------------------------------------------------------------
# Every load of a bank output is put just outside the halo at its pin and then
# legalized, because the read leaves under a nanosecond for that wire. Loads
# behind a buffer from the timing-driven placement follow it, and so do those
# behind up to capture_select_levels of other logic, such as the selects of
# the wide banks' capture registers.
set halo [expr {round($macro_halo * $dbu)}]
set anchored 0
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $bank_master} {
        continue
    }
    set bank_box [$bank getBBox]
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set nets [list $net 0]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net level]
            if {$net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst eq $bank || [$inst isFixed] || ![$load isInputSignal]} {
                    continue
                }
                set master [$inst getMaster]
                if {$pin_y - [$bank_box yMin] < [$bank_box yMax] - $pin_y} {
                    set y [expr {$pin_y - $halo - [$master getHeight]}]
                } else {
                    set y [expr {$pin_y + $halo}]
                }
                $inst setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
                incr anchored
                if {[string match sg13g2_buf_* [$master getName]]} {
                    lappend nets [scan_output_net $inst] $level
                } elseif {![$master isSequential] && $level < $capture_select_levels} {
                    lappend nets [scan_output_net $inst] [expr {$level + 1}]
                }
            }
        }
    }
}
puts "place: $anchored bank output loads put at their pins"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Placed once the chains are stitched, so that no spare joins one, and fixed,
# so that legalization moves the logic around them
spare_place_groups

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
scan_enable_tree

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
estimate_parasitics -placement
# The scan enable sits under case analysis in the functional constraints, and
# the long upper nets of its tree still need repair.
repair_design -case_ports
detailed_placement
check_placement

# Buffers made by the scan script join their supplies only here
global_connect

# Ideal clocks, with the banks' planned latency
estimate_parasitics -placement
report_path_groups

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      $results_dir/place.odb
write_def     $results_dir/place.def
write_verilog $results_dir/place.v
