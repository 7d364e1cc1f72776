# ==============================================================================
# ties.tcl
# Tie cells shared by nearby pins after placement
# ==============================================================================

# The floorplan's repair_tie_fanout leaves one tie cell on every tied pin.
# share_ties runs after global placement, when the pins have locations, and
# gives each group of up to 8 nearby pins one cell, the library's fanout
# limit. SRAM pins share as other pins do, because their tied pins sit in
# rows along the pin edge. A tie net that reaches a port keeps its own cell.

# ------------------------------------------------------------------------------
# Grouping
# ------------------------------------------------------------------------------

# Bounding box of {x y ...} entries
proc tie_box {pins} {
    set xs [lsort -integer [lmap entry $pins {lindex $entry 0}]]
    set ys [lsort -integer [lmap entry $pins {lindex $entry 1}]]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Halves the pins across the longer side of their box, at the point that
# shares the ceil(count / limit) groups between the halves in proportion, so
# every group ends with at most limit pins and no group is wasted.
proc tie_groups {pins limit distance} {
    set count  [llength $pins]
    set groups [expr {($count + $limit - 1) / $limit}]
    lassign [tie_box $pins] x_min y_min x_max y_max
    set width  [expr {$x_max - $x_min}]
    set height [expr {$y_max - $y_min}]
    if {$groups <= 1 && ($count == 1 || $width + $height <= $distance)} {
        return [list $pins]
    }

    set axis [expr {$width >= $height ? 0 : 1}]
    set pins [lsort -integer -index $axis $pins]
    if {$groups > 1} {
        set split [expr {$count * ($groups / 2) / $groups}]
    } else {
        # A group wider than distance straddles two clusters, so it is cut at
        # its widest gap for one more cell.
        set split 1
        set gap   -1
        for {set index 1} {$index < $count} {incr index} {
            set step [expr {[lindex $pins $index $axis] - [lindex $pins $index-1 $axis]}]
            if {$step > $gap} {
                set gap   $step
                set split $index
            }
        }
    }
    return [concat [tie_groups [lrange $pins 0 $split-1] $limit $distance] \
                   [tie_groups [lrange $pins $split end] $limit $distance]]
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Stops the flow unless every pin in loads is driven by exactly one output of
# a master cell, no net of a master cell has more than limit loads or a
# port, and the master has exactly cells instances. kept lists the nets that
# keep their port and their own cell.
proc tie_check {master port limit loads cells kept} {
    set block [ord::get_db_block]

    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        incr count
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || $net in $kept} continue
        if {[llength [$net getBTerms]]} {
            error "ties: [$net getName] drives a port"
        }
        set fanout [expr {[llength [$net getITerms]] - 1}]
        if {$fanout > $limit} {
            error "ties: [$net getName] drives $fanout pins, over $limit"
        }
    }
    if {$count != $cells} {
        error "ties: [$master getName] has $count cells, expected $cells"
    }

    foreach iterm $loads {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "ties: $name is left unconnected"
        }
        set drivers [lmap other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set other
        }]
        if {[llength $drivers] != 1 || [[[lindex $drivers 0] getInst] getMaster] ne $master} {
            error "ties: $name is not driven by one [$master getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Sharing
# ------------------------------------------------------------------------------

# limit is the number of pins on one tie cell, distance the widest group in
# um as the half perimeter of its pins' box. At 200 um the evenly spread
# groups of the tile stay whole, while a group that joins the pin rows of two
# SRAMs at the top is cut.
proc share_ties {{limit 8} {distance 200}} {
    if {$limit < 1} {
        error "ties: group limit $limit is below one pin"
    }
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set summary {}

    # The kit's tie cells, as the platform's TIEHI_CELL_AND_PORT and
    # TIELO_CELL_AND_PORT name them. The flow erases both variables before
    # placement, so they are not read here.
    foreach {master_name port level} {
        sg13g2_tiehi L_HI high
        sg13g2_tielo L_LO low
    } {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "ties: no master $master_name"
        }

        # Old cells and their loads
        set old  {}
        set kept {}
        set nets {}
        set pins {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master} continue
            set output [$inst findITerm $port]
            set net [$output getNet]
            if {$net ne "NULL" && [llength [$net getBTerms]]} {
                lappend kept $net
                continue
            }
            lappend old $inst
            if {$net eq "NULL"} continue
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {$iterm eq $output} continue
                if {[$iterm getModNet] ne "NULL"} {
                    error "ties: [[$iterm getInst] getName] is on a hierarchical net"
                }
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    set box [[$iterm getInst] getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                lappend pins [list $x $y $iterm \
                    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {[llength $old] == 0} continue
        set pins  [lsort -index 3 $pins]
        set loads [lmap entry $pins {lindex $entry 2}]

        set groups {}
        if {[llength $pins]} {
            set groups [tie_groups $pins $limit [ord::microns_to_dbu $distance]]
        }

        foreach net $nets {
            foreach iterm [$net getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy $net
        }
        foreach inst $old {
            odb::dbInst_destroy $inst
        }

        # One cell at each group's centroid
        set width   [$master getWidth]
        set height  [$master getHeight]
        set index   0
        set largest 0
        set spans   0.0
        set widest  0.0
        foreach group $groups {
            incr index
            set inst [odb::dbInst_create $block $master "tie_${level}_$index"]
            set net  [odb::dbNet_create $block "tie_${level}_net_$index"]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "ties: tie_${level}_$index or its net exists already"
            }
            [$inst findITerm $port] connect $net

            set x_sum 0
            set y_sum 0
            foreach entry $group {
                lassign $entry x y iterm
                $iterm connect $net
                incr x_sum $x
                incr y_sum $y
            }
            set size [llength $group]
            set x [expr {$x_sum / $size - $width / 2}]
            set y [expr {$y_sum / $size - $height / 2}]
            set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
            set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED

            # Span as the half perimeter of the pins' box
            lassign [tie_box $group] x_min y_min x_max y_max
            set span [ord::dbu_to_microns [expr {$x_max - $x_min + $y_max - $y_min}]]
            set spans   [expr {$spans + $span}]
            set widest  [expr {max($widest, $span)}]
            set largest [expr {max($largest, $size)}]
        }

        tie_check $master $port $limit $loads [expr {[llength $kept] + $index}] $kept

        lappend summary [format "%s %d pins, %d cells before, %d after (minimum %d), largest group %d, span mean %.1f um, max %.1f um" \
            $master_name [llength $pins] [llength $old] $index \
            [expr {([llength $pins] + $limit - 1) / $limit}] $largest \
            [expr {$spans / max($index, 1)}] $widest]
    }

    # Supply pins of the new cells
    global_connect

    utl::info FLW 940 "ties: [join $summary {; }]"
}
