# ==============================================================================
# scan.tcl
# Top-level scan chains through the tile row
# ==============================================================================

# Helpers shared with the tile: scan_center, scan_order, scan_input_net,
# scan_drive_output
source $::env(REPO_ROOT)/flow/common/scan.tcl

# ------------------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------------------

# The shared scan_replace_flops counts the SRAMs and tiles as flip-flops
# without a scan twin, so the top checks standard cells only.
proc top_scan_replace {enable_port} {
    set block [ord::get_db_block]

    scan_replace

    set enable_net [[$block findBTerm $enable_port] getNet]
    set replaced 0
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master findMTerm SCD] ne "NULL"} {
            [$inst findITerm SCE] connect $enable_net
            incr replaced
        } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
            lappend plain [$inst getName]
        }
    }
    if {[llength $plain]} {
        error "scan: [llength $plain] flip-flops without a scan twin, first [lindex $plain 0]"
    }
    utl::info FLW 913 "scan: $replaced flip-flops replaced, SCE on $enable_port"
}

# ------------------------------------------------------------------------------
# Clock domain of a flip-flop
# ------------------------------------------------------------------------------

# Walks back from a clock pin through buffers, inverters and clock gates to
# the clock port. Returns the port's name, or an empty string.
proc top_scan_clock_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[$master findMTerm A] ne "NULL" && [llength [$inst getITerms]] <= 4} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Clock branch of a flip-flop: the first clock gate met walking back from
# its clock pin, or "free" if the walk reaches the port through buffers
# alone. Returns an empty string if neither is found. Once the tree is
# built, the walk passes its buffers and pads too.
proc top_scan_branch_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return free
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            return [$inst getName]
        } elseif {[$master findMTerm A] ne "NULL" && [llength [$inst getITerms]] <= 4} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Orders one band of flip-flops by clock branch. A shift path between two
# clock branches sees their skew, which run top-r17 repaired with hold
# buffers: 1,369 of its 2,037 hold chains ended at a scan input (SCD), 953
# of them in the hit FIFO, whose sixteen gated entries the location order
# interleaved. Here each branch's flip-flops are cut into pieces of at most
# chunk_um along the sweep, each piece is chained in the column order of
# scan_order, and the pieces follow one another by their centre along the
# sweep, so that a chain changes branch about once a piece.
proc top_scan_order_by_branch {flops sweep column_width chunk_um} {
    set chunk [ord::microns_to_dbu $chunk_um]
    set pieces [dict create]
    foreach inst $flops {
        set branch [top_scan_branch_of [$inst findITerm CLK]]
        if {$branch eq ""} {
            error "scan: no clock branch found for [$inst getName]"
        }
        dict lappend pieces [list $branch [expr {[scan_center $inst x] / $chunk}]] $inst
    }
    set ranked {}
    dict for {key members} $pieces {
        set sum 0
        foreach inst $members {
            incr sum [scan_center $inst x]
        }
        lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
    }
    set ranked [lsort -real -index 0 $ranked]
    if {$sweep eq "west"} {
        set ranked [lreverse $ranked]
    }
    set order {}
    foreach entry $ranked {
        lappend order {*}[scan_order [lindex $entry 1] $sweep $column_width]
    }
    if {[llength $order] != [llength $flops]} {
        error "scan: branch order holds [llength $order] of [llength $flops] flip-flops"
    }
    return [list $order [llength $ranked]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Connects the flip-flops in order from a source net; returns the last Q net.
proc top_scan_link {block source chain} {
    set previous $source
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set q_iterm [$inst findITerm Q]
        set previous [$q_iterm getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q_iterm connect $previous
        }
    }
    return $previous
}

# A synchronizer's first stage must not end a chain, since its Q would then
# leave the block unsynchronized. The last flip-flop that matches none of
# the patterns moves to the end. Patterns match the name without escapes.
proc top_scan_keep_off_end {chain no_end} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set name [string map {\\ {}} [[lindex $chain $index] getName]]
        set matched 0
        foreach pattern $no_end {
            if {[string match $pattern $name]} {
                set matched 1
                break
            }
        }
        if {!$matched} {
            set tail [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $tail]]
        }
    }
    error "scan: every flip-flop of a chain is a synchronizer's first stage"
}

# True if the input port reaches the pin, on its own net or through the
# port buffers that placement's timing pass inserts.
proc top_scan_port_reaches {port_name iterm} {
    set port [[ord::get_db_block] findBTerm $port_name]
    if {$port eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    set nets [list [$port getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq [$iterm getNet]} {
                return 1
            }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                set output [$inst findITerm X]
                if {![$load isInputSignal] || [[$load getMTerm] getName] ne "A" || $output eq "NULL"} continue
                if {[llength [$inst getITerms]] > 4 || [$output getNet] eq "NULL"} continue
                lappend next [$output getNet]
            }
        }
        set nets $next
    }
    return 0
}

# Chains 0 to 6 enter the tile row directly: scan_in[k] drives
# u_tile_0/scan_e_in[k] as in the RTL, so every tile input keeps its RTL
# driver. The top's clk flip-flops form one band per chain, south to north
# in the order of the tile's return pins, chained west from
# u_tile_0/scan_w_out[k] to scan_out[k]. Chain 7 holds the reg_clk flops.
proc top_scan_stitch {tile no_end {column_width_um 24} {chunk_um 400}} {
    set block [ord::get_db_block]
    set column_width [ord::microns_to_dbu $column_width_um]
    set tile_inst [$block findInst $tile]
    if {$tile_inst eq "NULL"} {
        error "scan: no instance $tile"
    }

    # Flip-flops by clock
    set by_clock [dict create clk {} reg_clk {}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        if {[[$inst findITerm SCD] getNet] ne "NULL"} {
            error "scan: [$inst getName] is already on a chain"
        }
        set clock [top_scan_clock_of [$inst findITerm CLK]]
        if {![dict exists $by_clock $clock]} {
            error "scan: [$inst getName] is clocked by no clock port ('$clock')"
        }
        dict lappend by_clock $clock $inst
    }

    # The RTL joins scan_in[k] to the tile's chain input; check that it does
    set lanes {}
    for {set chain 0} {$chain < 7} {incr chain} {
        set input [$tile_inst findITerm "scan_e_in\[$chain\]"]
        set output [$tile_inst findITerm "scan_w_out\[$chain\]"]
        if {$input eq "NULL" || $output eq "NULL"} {
            error "scan: $tile lacks scan_e_in\[$chain\] or scan_w_out\[$chain\]"
        }
        if {![top_scan_port_reaches "scan_in\[$chain\]" $input]} {
            error "scan: $tile/scan_e_in\[$chain\] is not driven from scan_in\[$chain\]"
        }
        set box [$output getBBox]
        lappend lanes [list [expr {([$box yMin] + [$box yMax]) / 2}] $chain $output]
    }
    set lanes [lsort -integer -index 0 $lanes]

    set flops {}
    foreach inst [dict get $by_clock clk] {
        lappend flops [list [scan_center $inst y] [scan_center $inst x] $inst]
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
    set count [llength $flops]
    set groups [llength $lanes]

    set first 0
    set index 0
    set lengths {}
    foreach lane $lanes {
        lassign $lane height chain iterm
        incr index
        set last [expr {($count * $index) / $groups - 1}]
        set group {}
        foreach entry [lrange $flops $first $last] {
            lappend group [lindex $entry 2]
        }
        set first [expr {$last + 1}]

        # Tile output, west to the scan output port, branch by branch
        lassign [top_scan_order_by_branch $group west $column_width $chunk_um] chain_order pieces
        set chain_order [top_scan_keep_off_end $chain_order $no_end]
        set source [$iterm getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "${tile}_scan_w_out_$chain"]
            $iterm connect $source
        }
        set tail [top_scan_link $block $source $chain_order]
        scan_drive_output $block "scan_out\[$chain\]" $tail
        lappend lengths "$chain:[llength $chain_order] in $pieces pieces"
    }
    if {$first != $count} {
        error "scan: stitched $first of $count clk flip-flops"
    }

    # Chain 7: the south half eastward, the north half back west
    set register_flops {}
    foreach inst [dict get $by_clock reg_clk] {
        lappend register_flops [list [scan_center $inst y] $inst]
    }
    set register_flops [lsort -integer -index 0 $register_flops]
    set half [expr {[llength $register_flops] / 2}]
    set south {}
    set north {}
    foreach entry [lrange $register_flops 0 [expr {$half - 1}]] {
        lappend south [lindex $entry 1]
    }
    foreach entry [lrange $register_flops $half end] {
        lappend north [lindex $entry 1]
    }
    set chain_order [concat [scan_order $south east $column_width] [scan_order $north west $column_width]]
    set chain_order [top_scan_keep_off_end $chain_order $no_end]
    set tail [top_scan_link $block [scan_input_net $block "scan_in\[7\]"] $chain_order]
    scan_drive_output $block "scan_out\[7\]" $tail
    lappend lengths "reg_clk:[llength $chain_order]"

    utl::info FLW 912 "scan: $count clk flip-flops on [llength $lanes] bands after the tile row, [llength $chain_order] reg_clk flip-flops on chain 7 ([join $lengths {, }])"
}
