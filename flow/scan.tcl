# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

# Driver of a net: {port BTERM}, {cell ITERM} or {none {}}
proc scan_net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return {none {}}
}

# Input pins of a cell, or loads of a net
proc scan_inputs {object} {
    set inputs {}
    foreach iterm [$object getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# The input of a buffer or inverter, empty for any other cell
proc scan_single_input {inst} {
    set inputs [scan_inputs $inst]
    if {[llength $inputs] == 1 && [[$inst getMaster] getType] eq "CORE"} {
        return [lindex $inputs 0]
    }
    return ""
}

# Clock port behind a clock pin, through buffers and clock gates
proc scan_clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        lassign [scan_net_driver $net] kind driver
        if {$kind eq "port"} {
            return [$driver getName]
        }
        if {$kind ne "cell"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [scan_single_input $inst]
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# A synchronizer's first stage takes its D straight from a port, a tie cell
# or a flop of another clock, seen through buffers.
proc scan_first_stage {inst clock} {
    set iterm [$inst findITerm D]
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 1
        }
        lassign [scan_net_driver $net] kind driver
        if {$kind ne "cell"} {
            return 1
        }
        set source [$driver getInst]
        set clock_pin [$source findITerm CLK]
        if {$clock_pin ne "NULL"} {
            return [expr {[scan_clock_root $clock_pin] ne $clock}]
        }
        set iterm [scan_single_input $source]
        if {$iterm eq ""} {
            return [expr {[llength [scan_inputs $source]] == 0}]
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Each plain flop is rebuilt under its own name as the scan flop of the same
# drive, because the kit's masters differ in pins and cannot be swapped in place.
proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $::scan_enable_port] getNet]
    set swapped 0
    set added_area 0

    foreach inst [$block getInsts] {
        set plain_master [$inst getMaster]
        set plain_name [$plain_master getName]
        if {![dict exists $::scan_flop_swaps $plain_name]} {
            continue
        }
        set scan_master [$db findMaster [dict get $::scan_flop_swaps $plain_name]]
        set name [$inst getName]
        $inst rename "${name}_plain"
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set scan_iterm [$scan_inst findITerm $pin]
            if {$scan_iterm eq "NULL"} {
                error "scan swap: $plain_name pin $pin has no twin on [$scan_master getName] ($name)"
            }
            $scan_iterm connect $net
        }
        odb::dbInst_destroy $inst
        [$scan_inst findITerm SCE] connect $enable_net
        set added_area [expr {$added_area + [$scan_master getWidth] * [$scan_master getHeight] \
                                         - [$plain_master getWidth] * [$plain_master getHeight]}]
        incr swapped
    }

    set dbu [$block getDbUnitsPerMicron]
    puts [format "scan swap: %d flops, %.0f um2 added" $swapped [expr {double($added_area) / $dbu / $dbu}]]
    return $swapped
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# Serpentine order through horizontal bands, so that neighbours in a chain are
# neighbours on the die
proc scan_order_by_location {flops} {
    set block [ord::get_db_block]
    set band [expr {round($::scan_band_height * [$block getDbUnitsPerMicron])}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Move the last flop that is no synchronizer first stage to the chain's end
proc scan_safe_end {flops clock} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $flops $index]
        if {![scan_first_stage $inst $clock]} {
            return [concat [lreplace $flops $index $index] [list $inst]]
        }
    }
    error "scan: no flop of $clock may end a chain"
}

proc scan_connect_chain {chain flops} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $previous
    }

    set link 0
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_link$link"]
            $q connect $previous
        }
        incr link
    }

    # The port keeps a buffer, which the tie cell or constant buffer gives way to
    set out_net [$out_port getNet]
    lassign [scan_net_driver $out_net] kind driver
    if {$kind eq "cell"} {
        set input [scan_single_input [$driver getInst]]
        if {$input ne ""} {
            $input connect $previous
            return
        }
        $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::scan_port_buffer] "scan_out_buffer_$chain"]
    [scan_single_input $buffer] connect $previous
    [scan_output_net_iterm $buffer] connect $out_net
}

# Eight chains of equal length in the core clock, one in the register port clock
proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set scan_masters [dict values $::scan_flop_swaps]
    set core_flops {}
    set cfg_flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} {
            continue
        }
        set clock [scan_clock_root [$inst findITerm CLK]]
        if {$clock eq $::scan_core_clock} {
            lappend core_flops $inst
        } elseif {$clock eq $::scan_cfg_clock} {
            lappend cfg_flops $inst
        } else {
            error "scan: [$inst getName] is clocked from '$clock'"
        }
    }

    set core_order [scan_order_by_location $core_flops]
    set total [llength $core_order]
    set start 0
    for {set chain 0} {$chain < $::scan_core_chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $::scan_core_chains}]
        set flops [scan_safe_end [lrange $core_order $start [expr {$end - 1}]] $::scan_core_clock]
        scan_connect_chain $chain $flops
        puts [format "scan chain %d: %5d flops in %s, ends on %s" $chain [llength $flops] \
                  $::scan_core_clock [[lindex $flops end] getName]]
        set start $end
    }

    set flops [scan_safe_end [scan_order_by_location $cfg_flops] $::scan_cfg_clock]
    scan_connect_chain $::scan_cfg_chain $flops
    puts [format "scan chain %d: %5d flops in %s, ends on %s" $::scan_cfg_chain [llength $flops] \
              $::scan_cfg_clock [[lindex $flops end] getName]]
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Loads of a net below any buffers and inverters, as {iterm inverted}, with
# the cells in between
proc scan_tree_sinks {net inverted} {
    set sinks {}
    set cells {}
    foreach iterm [scan_inputs $net] {
        set inst [$iterm getInst]
        if {[scan_single_input $inst] eq ""} {
            lappend sinks [list $iterm $inverted]
            continue
        }
        set flip [string match *_inv_* [[$inst getMaster] getName]]
        lassign [scan_tree_sinks [scan_output_net $inst] [expr {$inverted ^ $flip}]] below below_cells
        lappend cells $inst {*}$below_cells
        lappend sinks {*}$below
    }
    return [list $sinks $cells]
}

# The buffers that earlier steps hung on the scan enable are taken out, and a
# tree is built in levels of at most scan_enable_fanout loads, each group taken
# in location order, so that the tree is balanced and its nets stay short.
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $::scan_enable_buffer]
    set root [[$block findBTerm $::scan_enable_port] getNet]

    # Start below the port buffer, if there is one. Placement's repair may
    # leave an inverter there instead, whose loads sit behind a second one.
    set loads [scan_inputs $root]
    if {[llength $loads] == 1 && [scan_single_input [[lindex $loads 0] getInst]] ne ""
            && ![string match *_inv_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set root [scan_output_net [[lindex $loads 0] getInst]]
    }

    # Old tree
    lassign [scan_tree_sinks $root 0] sinks cells
    set loads {}
    foreach sink $sinks {
        lassign $sink iterm inverted
        if {$inverted} {
            error "scan enable: [[$iterm getInst] getName] sits behind an odd number of inverters"
        }
        $iterm disconnect
        $iterm connect $root
        lappend loads $iterm
    }
    foreach inst $cells {
        set net [scan_output_net $inst]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }

    # New tree
    set level 0
    set buffers 0
    while {[llength $loads] > $::scan_enable_fanout} {
        set by_inst {}
        foreach iterm $loads {
            dict set by_inst [$iterm getInst] $iterm
        }
        set ordered [scan_order_by_location [dict keys $by_inst]]
        set next_loads {}
        for {set start 0} {$start < [llength $ordered]} {incr start $::scan_enable_fanout} {
            set group [lrange $ordered $start [expr {$start + $::scan_enable_fanout - 1}]]
            # Instance and net names differ, or the written netlist can't be read back
            set name "scan_enable_l${level}_$buffers"
            set net [odb::dbNet_create $block $name]
            set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
            set x 0
            set y 0
            foreach inst $group {
                set iterm [dict get $by_inst $inst]
                $iterm disconnect
                $iterm connect $net
                lassign [$inst getLocation] inst_x inst_y
                incr x $inst_x
                incr y $inst_y
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [scan_output_net_iterm $buffer] connect $net
            set input [scan_single_input $buffer]
            $input connect $root
            lappend next_loads $input
            incr buffers
        }
        set loads $next_loads
        incr level
    }
    puts "scan enable: [llength $cells] cells removed, $buffers buffers in $level levels\
          below [$root getName] for [llength $sinks] pins"
}

proc scan_output_net_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_output_net {inst} {
    return [[scan_output_net_iterm $inst] getNet]
}
