# ==============================================================================
# scan.tcl
# Scan flip-flop replacement and chain stitching by location
# ==============================================================================

# Both levels source this file. scan_replace_flops runs after the floorplan,
# because scan_replace crashes once the power grid is built.
# scan_stitch_chains runs after global placement, when locations are known.

# ------------------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------------------

# Every flip-flop becomes its scan twin with SCE on the scan enable port's
# net. SCD stays open until the chains are stitched.
proc scan_replace_flops {enable_port} {
    set block [ord::get_db_block]

    scan_replace

    set enable_net [[$block findBTerm $enable_port] getNet]
    set replaced 0
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL"} {
            [$inst findITerm SCE] connect $enable_net
            incr replaced
        } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
            lappend plain [$inst getName]
        }
    }

    # A clock gate holds a latch and is the only sequential cell left plain.
    if {[llength $plain]} {
        error "scan: [llength $plain] flip-flops without a scan twin, first [lindex $plain 0]"
    }
    utl::info FLW 910 "scan: $replaced flip-flops replaced, SCE on $enable_port"
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc scan_center {inst axis} {
    set box [$inst getBBox]
    if {$axis eq "x"} {
        return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A scan port gets a buffer as every other port does. It is set beside the
# port, and detailed placement legalizes it.
proc scan_port_buffer {block port input_net output_net} {
    set master [[ord::get_db] findMaster sg13g2_buf_1]
    regsub -all {[^A-Za-z0-9]+} $port {_} stem
    set buffer [odb::dbInst_create $block $master "scan_port_$stem"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net

    set core [$block getCoreArea]
    set pin  [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# The net that a scan input port drives into the chain, behind its port
# buffer, which is added if the port has none yet.
proc scan_input_net {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master findMTerm X] ne "NULL" && [$master findMTerm A] ne "NULL"} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    regsub -all {[^A-Za-z0-9]+} $port {_} stem
    set buffered [odb::dbNet_create $block "scan_port_${stem}_net"]
    scan_port_buffer $block $port $net $buffered
    return $buffered
}

# Drives a scan output port from the chain's last Q. The RTL ties the port
# low: a port buffer is moved to Q, or a tie cell is replaced by a new buffer.
proc scan_drive_output {block port q_net} {
    set port_net [[$block findBTerm $port] getNet]
    set driver "NULL"
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "scan: $port has no driver"
    }

    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm A] eq "NULL"} {
        odb::dbInst_destroy $inst
        scan_port_buffer $block $port $q_net $port_net
        return
    }

    # Remove the constant behind the buffer once nothing else uses it.
    set target_iterm [$inst findITerm A]
    set old_net [$target_iterm getNet]
    $target_iterm disconnect
    $target_iterm connect $q_net
    if {[llength [$old_net getBTerms]] == 0} {
        set loads 0
        set tie "NULL"
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            if {$tie ne "NULL"} {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old_net
        }
    }
}

# Orders one segment's flip-flops: columns of the given width in the sweep
# direction, each column walked up or down in turn.
proc scan_order {flops sweep column_width} {
    set columns [dict create]
    foreach inst $flops {
        set column [expr {[scan_center $inst x] / $column_width}]
        dict lappend columns $column $inst
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$sweep eq "west"} {
        set keys [lreverse $keys]
    }

    set order {}
    set upward 1
    foreach key $keys {
        set column {}
        foreach inst [dict get $columns $key] {
            lappend column [list [scan_center $inst y] $inst]
        }
        set column [lsort -integer -index 0 $column]
        if {!$upward} {
            set column [lreverse $column]
        }
        foreach entry $column {
            lappend order [lindex $entry 1]
        }
        set upward [expr {!$upward}]
    }
    return $order
}

proc scan_pin_distance {inst bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {abs([scan_center $inst x] - $x) + abs([scan_center $inst y] - $y)}]
}

# The chain's last flip-flop launches the scan output. It is the one nearest
# the pin whose Q loads all lie within reach of the pin, so that no register
# that drives logic across the block also drives the port.
proc scan_tail {chain bterm no_end reach} {
    set ranked {}
    foreach inst $chain {
        lappend ranked [list [scan_pin_distance $inst $bterm] $inst]
    }
    foreach entry [lsort -integer -index 0 $ranked] {
        lassign $entry distance inst
        if {$distance > $reach} break
        set excluded 0
        foreach pattern $no_end {
            if {[string match $pattern [$inst getName]]} {
                set excluded 1
            }
        }
        set net [[$inst findITerm Q] getNet]
        if {!$excluded && $net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[scan_pin_distance [$iterm getInst] $bterm] > $reach} {
                    set excluded 1
                }
            }
        }
        if {!$excluded} {
            return $inst
        }
    }
    error "scan: no flip-flop within [ord::dbu_to_microns $reach] um of [$bterm getName] can end its chain"
}

# segments: {scan_in_port scan_out_port sweep} from south to north, sweep
# east or west. The scan flip-flops are split by height into as many groups
# of equal size, one a segment, and each group is chained in its sweep
# direction. No chain may end on a flip-flop whose name matches one of
# no_end (a synchronizer's first stage), since its Q would then leave the
# block unsynchronized.
proc scan_stitch_chains {segments no_end {column_width_um 24} {reach_um 150}} {
    set block [ord::get_db_block]
    set column_width [ord::microns_to_dbu $column_width_um]
    set reach [ord::microns_to_dbu $reach_um]

    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        if {[[$inst findITerm SCD] getNet] ne "NULL"} {
            error "scan: [$inst getName] is already on a chain"
        }
        lappend flops [list [scan_center $inst y] [scan_center $inst x] $inst]
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

    set count  [llength $flops]
    set groups [llength $segments]
    set first  0
    set index  0
    set lengths {}
    foreach segment $segments {
        lassign $segment in_port out_port sweep
        incr index
        set last [expr {($count * $index) / $groups - 1}]
        set group {}
        foreach entry [lrange $flops $first $last] {
            lappend group [lindex $entry 2]
        }
        set first [expr {$last + 1}]

        set chain [scan_order $group $sweep $column_width]

        set tail [scan_tail $chain [$block findBTerm $out_port] $no_end $reach]
        set chain [concat [lsearch -all -inline -not -exact $chain $tail] [list $tail]]

        set previous [scan_input_net $block $in_port]
        foreach inst $chain {
            [$inst findITerm SCD] connect $previous
            set q_iterm [$inst findITerm Q]
            set previous [$q_iterm getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $q_iterm connect $previous
            }
        }
        scan_drive_output $block $out_port $previous
        lappend lengths "$in_port:[llength $chain]"
    }

    if {$first != $count} {
        error "scan: stitched $first of $count flip-flops"
    }
    utl::info FLW 911 "scan: $count flip-flops on $groups segments ([join $lengths {, }])"
}
