# ==============================================================================
# floorplan.tcl
# Tile pins, scan flip-flops and placement regions
# ==============================================================================

source $::env(TILE_FLOW_DIR)/pins.tcl

source $::env(PROJECT_ROOT)/flow/common/scan.tcl
scan_replace_flops scan_en_in

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Placed here rather than at global placement, so that they join the regions
# below.
buffer_ports

# ------------------------------------------------------------------------------
# Placement regions
# ------------------------------------------------------------------------------

# The fold return registers stand in a band at the west side and the
# broadcast registers by their east-edge pins, so that each tile-to-tile path
# spans a whole tile and carries its own hold margin. The elements follow as
# vertical slices in chain order. The regions tile the core, each as wide as
# its share of the cell area, and guide global placement only: place.tcl
# removes them, so that the clock tree and repair buffers can go anywhere.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set x_middle [expr {([$core xMin] + [$core xMax]) / 2}]

# Which edges' ports an instance reaches: west, east or both
proc port_sides {inst x_middle} {
    set sides {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            # The clock pin sits at the middle of the south edge.
            if {[$bterm getName] eq "clk"} continue
            if {[[[lindex [$bterm getBPins] 0] getBBox] xMin] > $x_middle} {
                lappend sides east
            } else {
                lappend sides west
            }
        }
    }
    return [lsort -unique $sides]
}

source $::env(TILE_FLOW_DIR)/launch.tcl

# A register that launches an east-edge output stands by its pin, however far
# its other loads lie (launch.tcl). The broadcast registers drive the
# elements of the whole tile and left the band for this reason.
set east_launch [dict create]
foreach port [launch_ports $block] {
    lassign $port bterm register
    if {[lindex [launch_pin_point $bterm] 0] > $x_middle} {
        dict set east_launch [$register getName] 1
    }
}

# Elements by name. The last one's state tags, every cell that reaches only
# east-edge ports and every register that launches an east-edge output go
# with it, the rest of the tile's own logic with the band. A register that
# drives a west-edge port, such as the fold return, stays in the band even
# when its input comes straight from the east edge.
set members [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_pe\\\[([0-9]+)\\\]} $name -> element]} {
        dict lappend members $element $inst
    } elseif {[string match state_*_out* $name] || [dict exists $east_launch $name]
              || [port_sides $inst $x_middle] eq "east"} {
        dict lappend members east $inst
    } else {
        dict lappend members band $inst
    }
}
set elements [lsort -integer [lsearch -all -inline -regexp [dict keys $members] {^[0-9]+$}]]
set last [lindex $elements end]
dict lappend members $last {*}[dict get $members east]
dict unset members east

set areas [dict create]
set total 0.0
dict for {key insts} $members {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    dict set areas $key $area
    set total [expr {$total + $area}]
}

set site  [ord::microns_to_dbu 0.48]
set width [expr {[$core xMax] - [$core xMin]}]
set left  [$core xMin]
foreach key [concat band $elements] {
    set right [expr {$left + int(round($width * [dict get $areas $key] / $total / $site)) * $site}]
    if {$key eq $last} {
        set right [$core xMax]
    }
    set name [expr {$key eq "band" ? "west_band" : "slice_$key"}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left [$core yMin] $right [$core yMax]
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $members $key] {
        $group addInst $inst
    }
    utl::info FLW 902 "floorplan.tcl: region $name [format %.1f [ord::dbu_to_microns [expr {$right - $left}]]] um wide, [llength [dict get $members $key]] cells"
    set left $right
}
