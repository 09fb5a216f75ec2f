# ============================================================================
# floorplan.tcl  Core outline, banks, pins, scan flops and power grid
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $thread_count
file mkdir $results_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $slow_lib_files {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_name
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The swap must come before the grid is built, since it rebuilds every flop.
scan_swap_flops

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
set bank_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $bank_master} {
        set bank_area [expr {$bank_area + $area}]
        lappend banks $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $banks] != 16} {
    error "floorplan: found [llength $banks] banks of $bank_master, expected 16"
}

set core_area   [expr {($cell_area + $bank_area) / $core_utilization}]
set core_width  [expr {round(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $core_aspect / $row_height) * $row_height}]
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
}
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

puts [format "floorplan: cells %.0f um2 with scan flops, banks %.0f um2" $cell_area $bank_area]
puts [format "floorplan: core %.2f x %.2f um, aspect %.3f, utilization %.2f %%" \
          $core_width $core_height [expr {$core_width / $core_height}] \
          [expr {100.0 * ($cell_area + $bank_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
set bank_master_object [[ord::get_db] findMaster $bank_master]
set bank_width  [expr {double([$bank_master_object getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master_object getHeight]) / $dbu}]

# Columns from west to east, rows from north to south, all on the site grid
set column_x {}
set x [expr {$core_x0 + $west_column}]
foreach spacing $bank_column_gaps {
    lappend column_x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
    set x [expr {$x + $bank_width + $spacing}]
}
set row_y {}
set y [expr {$core_y1 - $bank_height}]
foreach spacing $bank_row_gaps {
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
    lappend row_y $y
    set y [expr {$y - $spacing - $bank_height}]
}
set east_column [expr {$core_x1 - [lindex $column_x end] - $bank_width}]
set south_strip [expr {[lindex $row_y end] - $core_y0}]
puts [format "floorplan: bank array %.2f x %.2f um, east column %.2f um, south strip %.2f um" \
          [expr {[lindex $column_x end] + $bank_width - [lindex $column_x 0]}] \
          [expr {$core_y1 - [lindex $row_y end]}] $east_column $south_strip]
if {$east_column < 100.0 || $south_strip < 100.0} {
    error "floorplan: the core is too small for the bank array"
}

foreach inst $banks {
    if {![regexp {gen_bank\\?\[(\d+)\\?\]\.u_bank_pair\.u_sram_([ab])} [$inst getName] -> bank set]} {
        error "floorplan: bank [$inst getName] is not named as gen_bank\[m\].u_bank_pair.u_sram_a or _b"
    }
    set row 0
    foreach entry $bank_rows {
        lassign $entry row_set first_bank orientation
        if {$row_set eq $set && $bank >= $first_bank && $bank < $first_bank + [llength $column_x]} {
            break
        }
        incr row
    }
    set x [lindex $column_x [expr {$bank - $first_bank}]]
    set y [lindex $row_y $row]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: bank %s%d at %8.2f %8.2f %s" [string toupper $set] $bank $x $y $orientation]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Gaps between banks, or between a bank and the core edge, that would leave
# rows under the least row width are blocked whole.
set boxes {}
foreach inst $banks {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set narrow_dbu [expr {round(($min_row_width + 2 * $macro_halo) * $dbu)}]
set blockages 0
foreach first $boxes {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $boxes {
        lassign $second bx0 by0 bx1 by1
        set y_low [expr {max($ay0, $by0)}]
        set y_high [expr {min($ay1, $by1)}]
        if {$y_high > $y_low && $bx0 > $ax1 && $bx0 - $ax1 < $narrow_dbu} {
            odb::dbBlockage_create $block $ax1 $y_low $bx0 $y_high
            incr blockages
        }
        set x_low [expr {max($ax0, $bx0)}]
        set x_high [expr {min($ax1, $bx1)}]
        if {$x_high > $x_low && $by0 > $ay1 && $by0 - $ay1 < $narrow_dbu} {
            odb::dbBlockage_create $block $x_low $ay1 $x_high $by0
            incr blockages
        }
    }
    set core_top [expr {round($core_y1 * $dbu)}]
    if {$core_top > $ay1 && $core_top - $ay1 < $narrow_dbu} {
        odb::dbBlockage_create $block $ax0 $ay1 $ax1 $core_top
        incr blockages
    }
}
puts "floorplan: $blockages placement blockages in narrow gaps"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Spectra by bit, the eight lanes of a bit side by side, beside the tiers
set spectra_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
    for {set lane 0} {$lane < 8} {incr lane} {
        lappend spectra_pins "spec_data\[[expr {32 * $lane + $bit}]\]"
    }
}
lappend spectra_pins spec_valid spec_chirp_start
for {set bit 0} {$bit < 3} {incr bit} {
    lappend spectra_pins "spec_pixel\[$bit\]"
}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend spectra_pins "spec_bin\[$bit\]"
}
set tiers_bottom [expr {[lindex $row_y end] - $macro_halo}]
set pin_pitch [expr {($core_y1 - $pin_corner_keepout - $tiers_bottom) / [llength $spectra_pins]}]
set pin_pitch [expr {floor($pin_pitch / $track_pitch_y) * $track_pitch_y}]
set y [expr {ceil($tiers_bottom / $track_pitch_y) * $track_pitch_y}]
foreach pin $spectra_pins {
    place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
}
puts [format "floorplan: %d spectra pins from y %.2f um at a pitch of %.2f um" \
          [llength $spectra_pins] $tiers_bottom $pin_pitch]

# Detections beside the output register in the south-east
set detection_pins {}
set other_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [string match spec_* $name]} {
        continue
    }
    if {[string match det_* $name]} {
        lappend detection_pins $name
    } else {
        lappend other_pins $name
    }
}
set_io_pin_constraint -pin_names $detection_pins \
    -region [format "right:%.2f-%.2f" [expr {$core_y0 + $pin_corner_keepout}] $tiers_bottom]

# Clocks, resets, register port and test under the east column
set east_start [expr {[lindex $column_x end] + $bank_width + $macro_halo}]
set_io_pin_constraint -pin_names $other_pins \
    -region [format "bottom:%.2f-%.2f" $east_start [expr {$core_x1 - $pin_corner_keepout}]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pdn.tcl]
pdngen

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
