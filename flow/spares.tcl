# ============================================================================
# spares.tcl  Spare-cell groups for metal-only fixes
# ============================================================================
# The groups go on a checkerboard lattice over the standard-cell rows after the
# first global placement, fixed in place, so that the timing-driven placement
# and every later legalization work around them. Each group's inputs are tied
# low by tie cells of its own, and its outputs stay open. The clock gate's
# clock input is the exception: it joins the clock net before the tree is
# built, so that a later fix can clock new flops from a balanced gate.

# ----------------------------------------------------------------------------
# Standard-cell regions, by query
# ----------------------------------------------------------------------------

# Row segments by bottom edge, as {x0 x1 orient}, in database units
proc spare_rows {block} {
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $rows
}

# Boxes that no group may touch, as {x0 y0 x1 y1} in database units: the
# placement blockages, each bank with its halo, and with pin_rows set the rows
# beside each bank's pin edge and the gaps between banks side by side, where
# the wiring between the banks and the rotators runs
proc spare_keepouts {block {pin_rows 1}} {
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::macro_halo * $dbu)}]
    set clearance [expr {$pin_rows ? round($::spare_pin_clearance * $dbu) : 0}]
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set banks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        lappend banks [list $x0 $y0 $x1 $y1]
        lappend boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
        # Pin edge: the bank edge nearest the mean of its signal pins
        set pin_y 0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    incr pin_y $y
                    incr pins
                }
            }
        }
        if {$pins == 0} {
            error "spares: bank [$inst getName] has no connected signal pin"
        }
        set pin_y [expr {$pin_y / $pins}]
        if {$pin_y - $y0 < $y1 - $pin_y} {
            lappend boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo - $clearance}] [expr {$x1 + $halo}] $y0]
        } else {
            lappend boxes [list [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo + $clearance}]]
        }
    }
    if {!$pin_rows} {
        return $boxes
    }
    foreach left $banks {
        lassign $left ax0 ay0 ax1 ay1
        foreach right $banks {
            lassign $right bx0 by0 bx1 by1
            if {$bx0 <= $ax1 || $by0 >= $ay1 || $by1 <= $ay0} {
                continue
            }
            set neighbour 1
            foreach other $banks {
                lassign $other cx0 cy0 cx1 cy1
                if {$cx0 > $ax1 && $cx0 < $bx0 && $cy0 < $ay1 && $cy1 > $ay0} {
                    set neighbour 0
                }
            }
            if {$neighbour} {
                lappend boxes [list $ax1 [expr {max($ay0, $by0) - $halo - $clearance}] \
                                   $bx0 [expr {min($ay1, $by1) + $halo + $clearance}]]
            }
        }
    }
    return $boxes
}

# A group of the given size may stand with its lower left corner here
proc spare_fits {rows keepouts x y width height row_height} {
    set x1 [expr {$x + $width}]
    set y1 [expr {$y + $height}]
    for {set row_y $y} {$row_y < $y1} {incr row_y $row_height} {
        if {![dict exists $rows $row_y]} {
            return 0
        }
        set inside 0
        foreach segment [dict get $rows $row_y] {
            lassign $segment left right
            if {$left <= $x && $x1 <= $right} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
    }
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Spare masters of one group in placement order, widest first
proc spare_group_masters {} {
    set db [ord::get_db]
    set masters {}
    foreach {cell count} $::spare_cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no master $cell"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend masters $master
        }
    }
    return [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]
}

# Inputs of a master, clock and scan pins included
proc spare_input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Inputs that a tie cell holds, every one but the clock gate's clock
proc spare_tied_pins {master} {
    lassign $::spare_clock_gate gate_cell gate_clock_pin
    set pins [spare_input_pins $master]
    if {[$master getName] eq $gate_cell} {
        set pins [lsearch -all -inline -not -exact $pins $gate_clock_pin]
    }
    return $pins
}

# Cells of a group, spares and ties, dealt into the rows so that the rows come
# out of even length; returns {row_cells width} with cells as {name master}
proc spare_group_plan {group} {
    lassign $::spare_tie_cell tie_cell tie_pin
    set tie_master [[ord::get_db] findMaster $tie_cell]
    set cells {}
    set inputs 0
    set counts [dict create]
    foreach master [spare_group_masters] {
        set cell [regsub {^sg13g2_} [$master getName] ""]
        dict incr counts $cell
        lappend cells [list "$::spare_prefix${group}_${cell}_[expr {[dict get $counts $cell] - 1}]" $master]
        incr inputs [llength [spare_tied_pins $master]]
    }
    set ties [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        lappend cells [list "$::spare_prefix${group}_tie_$tie" $tie_master]
    }
    set lengths [lrepeat $::spare_group_rows 0]
    set row_cells [lrepeat $::spare_group_rows {}]
    foreach cell $cells {
        set shortest 0
        for {set row 1} {$row < $::spare_group_rows} {incr row} {
            if {[lindex $lengths $row] < [lindex $lengths $shortest]} {
                set shortest $row
            }
        }
        lset lengths $shortest [expr {[lindex $lengths $shortest] + [[lindex $cell 1] getWidth]}]
        lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $cell]]
    }
    return [list $row_cells [tcl::mathfunc::max {*}$lengths]]
}

# Build one group with its lower left corner at x y; returns its cell count
proc spare_build_group {block group x y rows plan} {
    lassign $plan row_cells width
    lassign $::spare_tie_cell tie_cell tie_pin
    lassign $::spare_clock_gate gate_cell gate_clock_pin
    set clock_net [[$block findBTerm $::spare_clock_port] getNet]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set inputs {}
    set ties {}
    set spares {}
    set row_y $y
    foreach cells $row_cells {
        # The row's own orientation, taken from the segment under the group
        set orient R0
        foreach segment [dict get $rows $row_y] {
            lassign $segment left right row_orient
            if {$left <= $x && $x < $right} {
                set orient $row_orient
            }
        }
        set cell_x $x
        foreach cell $cells {
            lassign $cell name master
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            set cell_x [expr {$cell_x + [$master getWidth]}]
            if {[$master getName] eq $tie_cell} {
                lappend ties $inst
                continue
            }
            lappend spares $inst
            if {[$master getName] eq $gate_cell} {
                [$inst findITerm $gate_clock_pin] connect $clock_net
            }
            foreach pin [spare_tied_pins $master] {
                lappend inputs [list [$inst findITerm $pin] [expr {$cell_x}] $row_y]
            }
        }
        incr row_y $row_height
    }
    # Each tie drives its share of the inputs, taken in order along the rows
    set index 0
    foreach tie $ties {
        set net [odb::dbNet_create $block "$::spare_prefix${group}_tie_net_$index"]
        [$tie findITerm $tie_pin] connect $net
        set first [expr {$index * $::spare_tie_fanout}]
        foreach input [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
            [lindex $input 0] connect $net
        }
        incr index
    }
    return [concat $spares $ties]
}

# Legal corners for a group within a Manhattan distance of a point, nearest
# first, as {distance x y}; rows are tried every rows_step rows and x every
# x_step, and with first set only the nearest is returned
proc spare_candidates {rows keepouts row_ys core_x0 site_width width height row_height px py search x_step rows_step {first 0}} {
    set candidates {}
    set index 0
    foreach row_y $row_ys {
        set dy [expr {abs($row_y + $height / 2 - $py)}]
        if {$dy > $search || [incr index] % $rows_step} {
            continue
        }
        set span [expr {$search - $dy}]
        for {set dx [expr {-$span}]} {$dx <= $span} {incr dx $x_step} {
            set x [expr {$px + $dx - $width / 2}]
            set x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
            set distance [expr {abs($x + $width / 2 - $px) + $dy}]
            if {$distance <= $search} {
                lappend candidates [list $distance $x $row_y]
            }
        }
    }
    set legal {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y
        if {[spare_fits $rows $keepouts $x $y $width $height $row_height]} {
            lappend legal $candidate
            if {$first} {
                break
            }
        }
    }
    return $legal
}

# Centres of logic cells as {x y} in database units: placed standard cells other than
# fillers, ties, diodes and spares. Global placement leaves some cells where
# no row is, such as over a blockage; legalization moves them, and the
# floorplan check judges where they end, so they are left out here.
proc spare_logic_cells {block rows keepouts row_height} {
    set tie_masters {}
    foreach {value cell pin} $::tie_cells {
        lappend tie_masters $cell
    }
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isFiller] \
                || [$master getName] in [concat $tie_masters [list $::antenna_cell]] \
                || [string match "$::spare_prefix*" [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set centre [list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
        set row_y [expr {[lindex [dict keys $rows] 0] + (($y - [lindex [dict keys $rows] 0]) / $row_height) * $row_height}]
        if {[spare_fits $rows $::spare_blocked $x $row_y [[$inst getMaster] getWidth] $row_height $row_height]} {
            lappend cells $centre
        } else {
            incr ::spare_off_rows
        }
    }
    return $cells
}

# Groups go first on a checkerboard lattice: rows the reach less spare_margin
# apart from the core's south edge, a group every twice that along a row,
# every other row shifted by half, so that the diamonds of that Manhattan
# radius around the points tile the core. Each point takes the nearest legal place within
# half the reach, or none. The bank array leaves logic in channels and
# columns that no point reaches, so each logic cell, or sampled point of the
# free rows, still farther than the reach less spare_margin from every group
# then gets a group of its own: the legal place near the farthest such cell
# that reaches the most of the rest.
proc spare_place_groups {} {
    set block [ord::get_db_block]
    set ::spare_sequential {}
    foreach cell [get_lib_cells -filter "is_sequential == true" */*] {
        lappend ::spare_sequential [get_name $cell]
    }
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_x0 [$core xMin]
    set rows [spare_rows $block]
    set keepouts [spare_keepouts $block]
    # Blockages and halos alone, where no cell may stand
    set ::spare_blocked [spare_keepouts $block 0]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set plan [spare_group_plan 0]
    set width [lindex $plan 1]
    set height [expr {$::spare_group_rows * $row_height}]
    set reach [expr {round($::spare_reach * $dbu)}]
    set cover [expr {$reach - round($::spare_margin * $dbu)}]
    set step [expr {round($::spare_search_step * $dbu / $site_width) * $site_width}]
    set row_ys [lsort -integer [dict keys $rows]]
    set candidate_args [list $rows $keepouts $row_ys $core_x0 $site_width $width $height $row_height]

    set group 0
    set built {}
    set group_boxes {}
    set centres {}
    set lattice_row 0
    while {1} {
        set py [expr {[$core yMin] + $lattice_row * $cover}]
        if {$py > [$core yMax] + $cover / 2} {
            break
        }
        set py [expr {min($py, [$core yMax])}]
        set shift [expr {($lattice_row % 2) * $cover}]
        for {set px [expr {$core_x0 + $shift}]} {$px < [$core xMax] + $cover} {incr px [expr {2 * $cover}]} {
            set px [expr {min($px, [$core xMax])}]
            lassign [lindex [spare_candidates {*}[lreplace $candidate_args 1 1 $keepouts] \
                                 $px $py [expr {$cover / 2}] $step 1 1] 0] distance x y
            if {$distance eq ""} {
                continue
            }
            lappend built {*}[spare_build_group $block $group $x $y $rows [spare_group_plan $group]]
            lappend keepouts [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
            lappend group_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
            lappend centres [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
            puts [format "spares: group %2d at %8.2f %8.2f um, lattice point %8.2f %8.2f um" $group \
                      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                      [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
            incr group
        }
        incr lattice_row
    }
    set lattice_groups $group

    # Distance of each logic cell to its nearest group
    set ::spare_off_rows 0
    set cells [spare_logic_cells $block $rows $::spare_blocked $row_height]

    # The clock tree and repair later put cells where no logic stood at this
    # point, so a sample of the free rows must be covered as well
    set sample [expr {round($::spare_row_sample * $dbu)}]
    set row_step [expr {max(1, $sample / $row_height)}]
    set index 0
    foreach row_y $row_ys {
        if {[incr index] % $row_step} {
            continue
        }
        foreach segment [dict get $rows $row_y] {
            lassign $segment x0 x1
            for {set x [expr {$x0 + $sample / 2}]} {$x < $x1} {incr x $sample} {
                if {[spare_fits $rows $::spare_blocked $x $row_y $site_width $row_height $row_height]} {
                    lappend cells [list $x [expr {$row_y + $row_height / 2}]]
                }
            }
        }
    }
    set nearest {}
    foreach cell $cells {
        lassign $cell cx cy
        set best inf
        foreach centre $centres {
            lassign $centre gx gy
            set best [expr {min($best, abs($cx - $gx) + abs($cy - $gy))}]
        }
        lappend nearest $best
    }
    while {1} {
        set far {}
        set farthest -1
        set farthest_index -1
        set index 0
        foreach cell $cells distance $nearest {
            if {$distance > $cover} {
                lappend far $cell
                if {$distance > $farthest} {
                    set farthest $distance
                    set farthest_index $index
                }
            }
            incr index
        }
        if {$farthest_index < 0} {
            break
        }
        lassign [lindex $cells $farthest_index] fx fy
        # A coarse search first, and a fine one where that finds no place
        set best {}
        set best_count -1
        set candidates [spare_candidates {*}[lreplace $candidate_args 1 1 $keepouts] \
                            $fx $fy $cover [expr {4 * $step}] 3]
        if {[llength $candidates] == 0} {
            set candidates [spare_candidates {*}[lreplace $candidate_args 1 1 $keepouts] \
                                $fx $fy $cover $step 1]
        }
        # A cell in the gap between two banks can lie beyond the cover of every
        # row that the pin clearance leaves, so its group then stands in the gap
        if {[llength $candidates] == 0} {
            set candidates [spare_candidates {*}[lreplace $candidate_args 1 1 [concat $::spare_blocked $group_boxes]] \
                                $fx $fy $cover $step 1]
        }
        foreach candidate $candidates {
            lassign $candidate distance x y
            set gx [expr {$x + $width / 2}]
            set gy [expr {$y + $height / 2}]
            set count 0
            foreach cell $far {
                lassign $cell cx cy
                if {abs($cx - $gx) + abs($cy - $gy) <= $cover} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best_count $count
                set best [list $x $y]
            }
        }
        if {$best eq ""} {
            error [format "spares: no legal place for a group within %.1f um of the logic cell at %.2f %.2f um" \
                       [expr {double($cover) / $dbu}] [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}]]
        }
        lassign $best x y
        lappend built {*}[spare_build_group $block $group $x $y $rows [spare_group_plan $group]]
        lappend keepouts [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        lappend group_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        set gx [expr {$x + $width / 2}]
        set gy [expr {$y + $height / 2}]
        lappend centres [list $gx $gy]
        set updated {}
        foreach cell $cells distance $nearest {
            lassign $cell cx cy
            lappend updated [expr {min($distance, abs($cx - $gx) + abs($cy - $gy))}]
        }
        set nearest $updated
        puts [format "spares: group %2d at %8.2f %8.2f um, for %d logic cells beyond %.1f um" $group \
                  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $best_count [expr {double($cover) / $dbu}]]
        incr group
    }

    # Supplies join before the cells become untouchable. Combinational spares,
    # ties and tie nets are untouchable; flops and clock gates stay free, since
    # the clock tree builder stops on an untouchable flop.
    global_connect
    set area 0.0
    set spares 0
    foreach inst $built {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getName] ni $::spare_sequential} {
            $inst setDoNotTouch 1
        }
        if {[$master getName] eq [lindex $::spare_tie_cell 0]} {
            [[$inst findITerm [lindex $::spare_tie_cell 1]] getNet] setDoNotTouch 1
        } else {
            incr spares
        }
    }
    puts [format "spares: %d groups (%d on the lattice) of %.2f x %.2f um, %d spare cells, %.0f um2 with ties;\
                  %d logic cells off the rows" $group $lattice_groups [expr {double($width) / $dbu}] \
              [expr {double($height) / $dbu}] $spares $area $::spare_off_rows]
    return $group
}
