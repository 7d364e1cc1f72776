# ==============================================================================
# diodes.tcl
# Antenna diodes in free sites near a point, without moving placed cells
# ==============================================================================

# diodes::init builds, for every row height, the sorted and merged list
# of occupied intervals: placed instances, every placement blockage (hard
# and soft, so that no diode lands in a keep-out ring, a clock lane or the
# mouth of an SRAM gap) and the stretches outside the row pieces.
# diodes::place then puts one diode in the free slot nearest to a point (the
# Manhattan distance from the diode's centre), connects it to a net and
# marks its sites occupied, so that placed cells and clock buffers stay
# where they are. A point with no free slot within the reach fails the run.
# diodes::reserve does the same without a net: after global placement it
# fixes a diode beside a pin, by the pin's name (diodes::pin_name), and
# legalization moves the placed cells off; diodes::connect_reserved joins it
# to the pin's net before global routing, once the clock tree and repair
# have settled which net reaches the pin.

namespace eval diodes {
    variable ys       {}
    variable x1s
    variable x2s
    variable origin
    variable orient
    variable pitch
    variable height
    variable master
    variable width
    variable count    0
    variable worst    0
    variable total    0.0
    variable costs    {}
}

# Row index range whose rows overlap [ylo, yhi)
proc diodes::rows_between {ylo yhi} {
    variable ys
    variable height
    set found {}
    set first [lsearch -sorted -integer -bisect $ys [expr {$ylo - $height + 1}]]
    if {$first < 0} { set first 0 }
    for {set i $first} {$i < [llength $ys]} {incr i} {
        set y [lindex $ys $i]
        if {$y >= $yhi} break
        if {$y + $height > $ylo} { lappend found $y }
    }
    return $found
}

proc diodes::occupy {y x1 x2} {
    variable occupied
    lappend occupied($y) [list $x1 $x2]
}

proc diodes::merge {y} {
    variable occupied
    variable x1s
    variable x2s
    set merged {}
    foreach interval [lsort -integer -index 0 $occupied($y)] {
        lassign $interval a b
        if {[llength $merged] && $a <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
        } else {
            lappend merged [list $a $b]
        }
    }
    set x1s($y) [lmap interval $merged {lindex $interval 0}]
    set x2s($y) [lmap interval $merged {lindex $interval 1}]
}

# With fixed_only, placed standard cells do not count: reserved diodes are
# fixed after global placement, and legalization then moves the cells off.
proc diodes::init {master_name {fixed_only 0}} {
    variable ys
    variable origin
    variable orient
    variable pitch
    variable height
    variable master
    variable width
    variable occupied
    array unset occupied

    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "diodes: no master $master_name"
    }
    set width [$master getWidth]

    # Row pieces by height; outside the pieces counts as occupied
    set pieces [dict create]
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set y    [$box yMin]
        set site [$row getSite]
        dict lappend pieces $y [list [$box xMin] [$box xMax]]
        set orient($y) [$row getOrient]
        set pitch($y)  [$site getWidth]
        set origin($y) [expr {[$box xMin] % [$site getWidth]}]
        set height     [$site getHeight]
    }
    if {[dict size $pieces] == 0} {
        error "diodes: the block has no rows"
    }
    set ys [lsort -integer [dict keys $pieces]]
    set far 1000000000
    foreach y $ys {
        set occupied($y) {}
        set edge -$far
        foreach piece [lsort -integer -index 0 [dict get $pieces $y]] {
            lassign $piece lx ux
            if {$lx > $edge} { occupy $y $edge $lx }
            set edge [expr {max($edge, $ux)}]
        }
        occupy $y $edge $far
    }

    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {NONE UNPLACED}} continue
        if {$fixed_only && ![[$inst getMaster] isBlock] && $status ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        foreach y [rows_between [$box yMin] [$box yMax]] {
            occupy $y [$box xMin] [$box xMax]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach y [rows_between [$box yMin] [$box yMax]] {
            occupy $y [$box xMin] [$box xMax]
        }
    }
    foreach y $ys { merge $y }
}

# Nearest free slot of one row to tx: returns {cost x} or {} within limit
proc diodes::row_slot {y tx limit} {
    variable x1s
    variable x2s
    variable origin
    variable pitch
    variable width
    set starts $x1s($y)
    set ends   $x2s($y)
    set n      [llength $starts]
    set p      $pitch($y)
    set o      $origin($y)
    # Diode's lower left x for a centre at tx, on the site grid
    set want   [expr {$tx - $width / 2}]
    set best   {}
    set i [lsearch -sorted -integer -bisect $starts $tx]
    if {$i < 0} { set i 0 }
    # Gap k lies between interval k and interval k + 1
    foreach step {1 -1} {
        for {set k [expr {$step > 0 ? $i : $i - 1}]} {$k >= 0 && $k < $n - 1} {incr k $step} {
            set g1 [lindex $ends $k]
            set g2 [lindex $starts [expr {$k + 1}]]
            # Gaps only get farther from here on
            if {$step > 0 && $g1 - $tx > $limit} break
            if {$step < 0 && $tx - $g2 > $limit} break
            set lo [expr {$o + (($g1 - $o + $p - 1) / $p) * $p}]
            set hi [expr {$o + (($g2 - $width - $o) / $p) * $p}]
            if {$hi < $lo} continue
            set x [expr {$o + (($want - $o) / $p) * $p}]
            if {$want - $x > $p / 2} { incr x $p }
            set x [expr {min(max($x, $lo), $hi)}]
            set cost [expr {abs($x + $width / 2 - $tx)}]
            if {$cost <= $limit && ([llength $best] == 0 || $cost < [lindex $best 0])} {
                set best [list $cost $x]
            }
        }
    }
    return $best
}

# One diode near (tx, ty), named name, with the given placement status and
# no net; limit in database units
proc diodes::reserve {tx ty name limit {status PLACED}} {
    variable ys
    variable height
    variable orient
    variable master
    variable width
    variable count
    variable worst
    variable total
    variable costs

    set rows {}
    foreach y $ys {
        lappend rows [list [expr {abs($y + $height / 2 - $ty)}] $y]
    }
    set best {}
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry dy y
        if {$dy > $limit} break
        if {[llength $best] && $dy >= [lindex $best 0]} break
        set slot [row_slot $y $tx [expr {$limit - $dy}]]
        if {[llength $slot] == 0} continue
        set cost [expr {$dy + [lindex $slot 0]}]
        if {[llength $best] == 0 || $cost < [lindex $best 0]} {
            set best [list $cost [lindex $slot 1] $y]
        }
    }
    if {[llength $best] == 0} {
        error "diodes: no free slot within [ord::dbu_to_microns $limit] um of\
          ([ord::dbu_to_microns $tx], [ord::dbu_to_microns $ty]) for $name"
    }
    lassign $best cost x y
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "diodes: cannot create $name, the name is taken"
    }
    $inst setOrient $orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    occupy_slot $y $x [expr {$x + $width}]
    incr count
    set worst [expr {max($worst, $cost)}]
    set total [expr {$total + $cost}]
    lappend costs [list $name $cost]
    return $inst
}

# One diode on net near (tx, ty)
proc diodes::place {net tx ty name limit {status PLACED}} {
    set inst [reserve $tx $ty $name $limit $status]
    [$inst findITerm A] connect $net
    return $inst
}

# Connects the diode reserved for a pin to net: 1 if there is one, else 0
proc diodes::connect_reserved {name net} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return 0
    }
    set pin [$inst findITerm A]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $net
    return 1
}

# Instance name of the diode reserved for a pin: the pin's full name with
# every other character than a letter or digit turned into _
proc diodes::pin_name {prefix pin} {
    regsub -all {[^A-Za-z0-9]} $pin {_} stem
    return "${prefix}_$stem"
}

# Insert a placed diode's sites into the row's sorted lists
proc diodes::occupy_slot {y x1 x2} {
    variable x1s
    variable x2s
    set i [expr {[lsearch -sorted -integer -bisect $x1s($y) $x1] + 1}]
    set x1s($y) [linsert $x1s($y) $i $x1]
    set x2s($y) [linsert $x2s($y) $i $x2]
}

# Signal ports of the block, which the two procs below treat
proc diodes::signal_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend ports $bterm
    }
    return $ports
}

proc diodes::bterm_point {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# After global placement: a fixed diode without a net beside each input pin
# of the level, in the site nearest to the pin among the fixed cells
proc diodes::reserve_input_pins {limit} {
    set count 0
    foreach bterm [signal_ports] {
        if {[$bterm getIoType] ne "INPUT"} continue
        lassign [bterm_point $bterm] x y
        reserve $x $y [pin_name pin_antenna [$bterm getName]] $limit FIRM
        incr count
    }
    return $count
}

# Before global routing: each input pin's reserved diode joins the pin's
# net (a pin without one gets one in the nearest free sites), each gate
# that an input reaches gets a diode beside it, and so does the driver of
# each output. Returns {pins with a reserved diode, pins given one, gates
# and drivers}.
proc diodes::protect_ports {reach} {
    set pins  0
    set lost  0
    set gates 0
    set ports [signal_ports]
    foreach bterm $ports {
        if {[$bterm getIoType] ne "INPUT"} continue
        set name [pin_name pin_antenna [$bterm getName]]
        if {[connect_reserved $name [$bterm getNet]]} {
            incr pins
            continue
        }
        lassign [bterm_point $bterm] x y
        place [$bterm getNet] $x $y $name $reach
        incr lost
    }
    foreach bterm $ports {
        set net [$bterm getNet]
        set direction [$bterm getIoType]
        foreach iterm [$net getITerms] {
            if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
            if {$direction ne "INPUT" && ![$iterm isOutputSignal]} continue
            # A hardened block's pin has its own diodes (top: antenna.tcl)
            set cell [[$iterm getInst] getMaster]
            if {[$cell isBlock] || [$cell getName] eq [$diodes::master getName]} continue
            lassign [iterm_point $iterm] x y
            place $net $x $y "port_antenna_$gates" $reach
            incr gates
        }
    }
    return [list $pins $lost $gates]
}

# Centre of an instance terminal's pin shapes, or of its instance
proc diodes::iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc diodes::summary {} {
    variable count
    variable worst
    variable total
    variable costs
    if {$count == 0} {
        return "no diodes"
    }
    set sorted [lsort -integer [lmap entry $costs {lindex $entry 1}]]
    set median [lindex $sorted [expr {$count / 2}]]
    set tenth  [lindex $sorted [expr {($count * 9) / 10}]]
    return [format "%d diodes, centre to point %.2f um median, %.2f um at the 90th percentile, %.2f um at most" \
        $count [ord::dbu_to_microns $median] [ord::dbu_to_microns $tenth] [ord::dbu_to_microns $worst]]
}
