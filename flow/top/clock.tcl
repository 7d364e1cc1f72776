# ==============================================================================
# clock.tcl
# Core clock trunk, tile taps and top tree roots
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc clock_um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A clock buffer at (x, y) um driving a new net; returns that net
proc clock_buffer {name master_name x y input_net} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set inst   [odb::dbInst_create $block $master $name]
    set core   [$block getCoreArea]
    set lx [expr {max([$core xMin], min(round($x * $dbu) - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
    set ly [expr {max([$core yMin], min(round($y * $dbu), [$core yMax] - [$master getHeight]))}]
    $inst setLocation $lx $ly
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend ::clock_trunk_nets $output
    return $output
}

# Points every step um along a polyline of {x y} corners, ending on its last
proc clock_points {corners step} {
    set points {}
    set carried 0.0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        set length [expr {hypot($x2 - $x1, $y2 - $y1)}]
        set at [expr {$step - $carried}]
        while {$at < $length - 1.0} {
            set share [expr {$at / $length}]
            lappend points [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
            set at [expr {$at + $step}]
        }
        set carried [expr {$length - ($at - $step)}]
    }
    lappend points [lindex $corners end]
    return $points
}

set ::clock_trunk_nets {}
set trunk_master sg13g2_buf_8

# The platform's clock wire estimate (2.5 ohm/um) is near Metal2's. Long
# clock wires go on Metal4 and Metal5, whose resistance is a quarter of it,
# so the trunk and the tree are sized and balanced with Metal4's.
set_wire_rc -clock -layer Metal4

# ------------------------------------------------------------------------------
# Sinks by kind
# ------------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set tiles {}
set srams {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "vsa_tile"} {
        lappend tiles [list [[$iterm getBBox] xMin] $iterm]
    } elseif {[$master isBlock]} {
        lappend srams $iterm
    } else {
        lappend top_sinks $iterm
    }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 6} {
    error "clock: clk reaches [llength $tiles] tile clock pins, not 6"
}

# ------------------------------------------------------------------------------
# Outline figures
# ------------------------------------------------------------------------------

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y   [clock_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set die_lx   [clock_um [$die xMin]]

set first_tile [[lindex $tiles 0 1] getInst]
set tile_ly    [clock_um [[$first_tile getBBox] yMin]]
set region_ux  [clock_um [[$first_tile getBBox] xMin]]

# The trunk runs in the middle of the logic channel, turns south in the
# margin west of u_tile_0, and runs east in the clock lane below the tiles.
set channel_y [clock_um [expr {([$die yMin] + [$die yMax]) / 2}]]
set margin_x  [expr {$region_ux - 25.0}]
set core_ly   [clock_um [[$block getCoreArea] yMin]]
set lane_y    [expr {($core_ly + $tile_ly) / 2.0 - 1.89}]

set pin_x {}
foreach entry $tiles {
    set box [[lindex $entry 1] getBBox]
    lappend pin_x [clock_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set pitch  [expr {[lindex $pin_x 1] - [lindex $pin_x 0]}]
set hop    [expr {$pitch / 2.0}]
set centre [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}]

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# Disconnect every sink, so the port drives the root buffer alone
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}

# Buffers about 400 um apart along the whole trunk
set corners [list [list [expr {$die_lx + 5.0}] $port_y] [list [expr {$die_lx + 5.0}] $channel_y] \
                  [list $margin_x $channel_y] [list $margin_x $lane_y] [list $centre $lane_y]]
set net [clock_buffer clk_trunk_0 $trunk_master [expr {$die_lx + 5.0}] $port_y $clock_net]

# The top tree leaves the trunk at the buffer nearest the centre of its sinks
set sum_x 0.0
foreach iterm $top_sinks {
    set sum_x [expr {$sum_x + [clock_um [[$iterm getBBox] xMin]]}]
}
set sinks_x [expr {$sum_x / [llength $top_sinks]}]

set index 0
set top_branch ""
set best 1e9
foreach point [clock_points $corners 400.0] {
    incr index
    lassign $point x y
    set net [clock_buffer clk_trunk_$index $trunk_master $x $y $net]
    if {abs($y - $channel_y) < 1.0 && abs($x - $sinks_x) < $best} {
        set best [expr {abs($x - $sinks_x)}]
        set top_branch [list $net $x $y]
    }
}
set trunk_end $net

# ------------------------------------------------------------------------------
# Tile taps
# ------------------------------------------------------------------------------

# Each half of the row mirrors the other. From the centre, three hops of
# half a tile pitch reach the middle tile of the half, and from there every
# tile gets a branch and a final buffer, each a half pitch apart, so all
# six taps have the same stages and wire lengths.
foreach half {west east} tile_indices {{0 1 2} {3 4 5}} {
    set middle [lindex $pin_x [lindex $tile_indices 1]]
    set net [clock_buffer clk_tap_${half}_fork $trunk_master $centre $lane_y $trunk_end]
    for {set step 1} {$step <= 3} {incr step} {
        set x [expr {$centre + ($middle - $centre) * $step / 3.0}]
        set net [clock_buffer clk_tap_${half}_hop$step $trunk_master $x $lane_y $net]
    }
    set split $net
    foreach tile_index $tile_indices {
        set x [lindex $pin_x $tile_index]
        if {abs($x - $middle) < 1.0} {
            set branch_x [expr {$middle + ($middle < $centre ? $hop : -$hop)}]
        } else {
            set branch_x [expr {($x + $middle) / 2.0}]
        }
        set net [clock_buffer clk_tap_${tile_index}_branch $trunk_master $branch_x $lane_y $split]
        set net [clock_buffer clk_tap_${tile_index} $trunk_master $x $lane_y $net]
        [lindex $tiles $tile_index 1] connect $net
    }
}

# ------------------------------------------------------------------------------
# Top tree root
# ------------------------------------------------------------------------------

# The root buffer drives the top's flip-flops and clock gates. After the
# tree is built, post_cts.tcl adds buffers ahead of it until the top's
# registers arrive with the tiles' registers.
lassign $top_branch branch_net branch_x branch_y
set top_root [clock_buffer clk_top_root sg13g2_buf_4 $branch_x [expr {$branch_y + 3.78}] $branch_net]
set ::clock_trunk_nets [lrange $::clock_trunk_nets 0 end-1]
foreach iterm $top_sinks {
    $iterm connect $top_root
}

# SRAM clock pins join the register tree after it is built
set ::clock_sram_pins {}
foreach iterm $srams {
    lappend ::clock_sram_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# ------------------------------------------------------------------------------
# Trunk wiring rule
# ------------------------------------------------------------------------------

# Double width and spacing on every trunk and tap net
create_ndr -name clock_trunk \
    -width   {Metal1 0.32 Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40} \
    -spacing {Metal1 0.36 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
foreach net $::clock_trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ------------------------------------------------------------------------------
# Tree builder settings
# ------------------------------------------------------------------------------

# Only the listed nets get a tree: the top root, every clock gate's output
# and reg_clk. The trunk and tap nets stay as built here.
set tree_nets [list [$top_root getName] reg_clk]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
        lappend tree_nets [$gated getName]
    }
}

set ::env(CTS_ARGS) [list -sink_clustering_enable \
    -sink_clustering_size     $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list                 $::env(CTS_BUF_LIST) \
    -root_buf                 $::env(CTS_ROOT_BUFFER) \
    -tree_buf                 $::env(CTS_TREE_BUFFER) \
    -sink_clustering_buffer   $::env(CTS_LEAF_BUFFER) \
    -dont_use_dummy_load \
    -apply_ndr none \
    -clk_nets                 [join $tree_nets " "]]

utl::info FLW 920 "clock: [llength $::clock_trunk_nets] trunk and tap nets, top tree from x [format %.0f $branch_x] um, [llength $tree_nets] nets for the tree builder, [llength $srams] SRAM clock pins held back"
