# ==============================================================================
# post_cts.tcl
# SRAM clocks, top latency balance, port budgets and repair
# ==============================================================================

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Spare flip-flops
# ------------------------------------------------------------------------------

# The port that a clock net comes from, through buffers and clock gates
proc spare_clock_port {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input "NULL"
        foreach pin {A CLK} {
            if {[$driver findITerm $pin] ne "NULL"} {
                set input [$driver findITerm $pin]
                break
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Each spare flip-flop with an open clock pin joins the nearest leaf net of
# the tree from clock_port that drives registers and fewer than 8 pins.
proc spare_hang_flops {clock_port} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver "NULL"
        set registers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
                incr registers [expr {[[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"}]
            }
        }
        if {$driver eq "NULL" || !$registers || $loads >= 8} continue
        if {[[$driver getMaster] findMTerm X] eq "NULL"} continue
        if {[spare_clock_port $net] ne $clock_port} continue
        lappend leaves [list $net {*}[$driver getLocation] $loads]
    }

    set count 0
    set farthest 0
    foreach inst [$block getInsts] {
        if {![string match spare_g*_flop [$inst getName]]} continue
        set clock [$inst findITerm CLK]
        if {[$clock getNet] ne "NULL"} continue
        lassign [$inst getLocation] x y
        set best -1
        set distance 0
        for {set index 0} {$index < [llength $leaves]} {incr index} {
            lassign [lindex $leaves $index] net leaf_x leaf_y loads
            set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best < 0 || $length < $distance} {
                set best $index
                set distance $length
            }
        }
        if {$best < 0} {
            error "spares: no leaf net with room for [$inst getName]"
        }
        lassign [lindex $leaves $best] net leaf_x leaf_y loads
        $clock connect $net
        incr loads
        if {$loads >= 8} {
            set leaves [lreplace $leaves $best $best]
        } else {
            lset leaves $best 3 $loads
        }
        set farthest [expr {max($farthest, $distance)}]
        incr count
    }
    utl::info FLW 952 [format "spares: %d flip-flops on leaf nets of %s, farthest %.0f um from its leaf buffer" \
        $count $clock_port [ord::dbu_to_microns $farthest]]
}

source $::env(REPO_ROOT)/flow/common/spares.tcl
spare_hang_flops clk
estimate_parasitics -placement

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------------------

# Where a small branch's levels lie closer than one wire segment, the tree
# builder drives all of them from one buffer: 16 leaf buffers on the root of
# u_loader.u_wdata_gate's branch (run top-t1), over the fanout limit of 8.
# Such a net's loads are split west to east behind buffers of their own.
set split_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads [list [[$iterm getInst] getLocation] $iterm]
        }
    }
    if {$driver eq "" || [llength $loads] <= 8} continue
    set loads [lsort -integer -index {0 0} $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    if {$groups > 8} {
        error "clock: [$net getName] drives [llength $loads] pins"
    }
    set master [[$driver getInst] getMaster]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set buffer [odb::dbInst_create $block $master clk_split_$split_buffers]
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create $block clk_split_${split_buffers}_out]
        $output setSigType CLOCK
        [$buffer findITerm X] connect $output
        set sum_x 0
        set sum_y 0
        foreach entry $members {
            lassign [lindex $entry 0] x y
            incr sum_x $x
            incr sum_y $y
            [lindex $entry 1] disconnect
            [lindex $entry 1] connect $output
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        incr split_buffers
    }
}
estimate_parasitics -placement
utl::info FLW 927 "clock: $split_buffers buffers split clock nets over a fanout of 8"

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Each SRAM gets a sg13g2_buf_8 beside the leaf buffer nearest to it, driven
# from the same net, so the SRAM is clocked with the registers at its pins.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_*clk_top_root_out* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    set registers 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves $inst
    }
}

set count 0
foreach entry [lsort -unique [lmap pin $::clock_sram_pins {lindex $pin 0}]] {
    set sram [$block findInst $entry]
    set box  [$sram getBBox]
    set pins {}
    foreach pin $::clock_sram_pins {
        if {[lindex $pin 0] eq $entry} {
            lappend pins [lindex $pin 1]
        }
    }
    set iterm [$sram findITerm [lindex $pins 0]]
    lassign [list [[$iterm getBBox] xMin] [[$iterm getBBox] yMin]] pin_x pin_y

    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        set parent [[$leaf findITerm A] getNet]
        if {[llength [$parent getITerms]] > 8} continue
        lassign [inst_centre $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
        }
    }
    if {$best eq ""} {
        error "clock: no leaf buffer with room for $entry"
    }

    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set buffer [odb::dbInst_create $block $master clk_sram_$count]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clk_sram_${count}_out]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        [$sram findITerm $pin] connect $net
    }
    # Beside the leaf buffer, so that the long wire to the SRAM hangs on this
    # buffer's output. Placed beside the SRAM pin, it loaded the leaf's parent
    # net with up to 500 um of wire, and the leaves beside it arrived up to
    # 0.25 ns late (run top-t9).
    lassign [$best getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x [expr {$leaf_y + [$master getHeight]}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 921 "clock: $entry ([join $pins {, }]) beside [$best getName], [format %.0f [expr {$best_distance / 1000.0}]] um away"
    incr count
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Latency of the tiles' registers
# ------------------------------------------------------------------------------

# The tile's view gives the insertion inside the tile as its clock pin's
# shortest and longest clock tree paths; their middle stands for its mean.
proc tile_insertion {corner} {
    set path $::env(TILE_LIB_DIR)/vsa_tile_$corner.lib
    set file [open $path]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min max} {
        set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(\w+\)\s*\{[^\}]*values\(\s*"([-0-9.e]+)} $kind]
        if {![regexp $pattern $text -> value]} {
            error "clock: no ${kind}_clock_tree_path in $path"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0 * 1e-9}]
}

# {corner seconds} of the tile clock pins' arrival
proc tap_arrivals {} {
    set found {}
    foreach pin [get_pins u_tile_*/clk] {
        set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict for {corner time} [dict get $at clk] {
            dict lappend found $corner $time
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# Top minus tile register mean at each corner
proc latency_offsets {} {
    lassign [::clock_arrival::measure clk] name pins means
    set offsets {}
    dict for {corner taps} [tap_arrivals] {
        set tile_mean [expr {[mean $taps] + [tile_insertion $corner]}]
        dict set offsets $corner [expr {[dict get $means $corner] - $tile_mean}]
    }
    return $offsets
}

# ------------------------------------------------------------------------------
# Clock gate branches
# ------------------------------------------------------------------------------

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# {gate {corner mean}} of the registers below each clock gate, and of the
# ungated registers under the empty name
proc gate_means {} {
    lassign [::clock_arrival::measure clk] name pins means
    set groups {}
    dict for {pin corners} $pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set gate ""
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            set driver [clock_driver $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
                set gate [$inst getName]
                break
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        dict for {corner time} $corners {
            dict lappend sums $gate,$corner $time
        }
        dict set groups $gate {}
    }
    set result {}
    foreach gate [dict keys $groups] {
        foreach corner {slow fast} {
            dict set result $gate $corner [mean [dict get $sums $gate,$corner]]
        }
    }
    return $result
}

# A gated branch is the tree builder's own, hung at a leaf of the top tree
# like a register, so its registers arrive later than the ungated ones by
# the gate and the branch below it. Moving a late gate up the top tree
# overloads the nets near the root once there are many gates (44 in run
# top-t1), so every group is instead delayed to the latest group's mean:
# the ungated registers by buffers ahead of their tree's root, each gate by
# buffers ahead of its clock pin. Aiming at the median group instead leaves
# the late groups 0.3 ns apart from the rest. The target is fixed in the
# first round, so that a group padded past it does not move it.
set pad_master [[ord::get_db] findMaster sg13g2_buf_2]
set gate_pads  0
set stage_guess 0.09e-9

set top_root_net [[[$block findInst clk_top_root] findITerm X] getNet]
set register_net [$block findNet [$top_root_net getName]_regs]
if {$register_net eq "NULL"} {
    error "clock: no register tree below [$top_root_net getName]"
}
set register_root [clock_driver $register_net]

# Buffers ahead of an input pin, beside its instance; returns them, the one
# nearest the pin last
proc pad_input {input count} {
    upvar pad_master pad_master gate_pads gate_pads block block
    set box [[$input getInst] getBBox]
    set added {}
    for {set index 0} {$index < $count} {incr index} {
        set pad [odb::dbInst_create $block $pad_master clk_gate_pad_$gate_pads]
        [$pad findITerm A] connect [$input getNet]
        set net [odb::dbNet_create $block clk_gate_pad_${gate_pads}_out]
        $net setSigType CLOCK
        [$pad findITerm X] connect $net
        $input disconnect
        $input connect $net
        $pad setLocation [expr {[$box xMin] - ($index % 6) * 3000}] [expr {[$box yMin] + ($index / 6 + 1) * 3780}]
        $pad setPlacementStatus PLACED
        lappend added $pad
        incr gate_pads
    }
    return $added
}

# Removes the pad nearest the input pin
proc unpad_input {input pad} {
    set net [$input getNet]
    $input disconnect
    $input connect [[$pad findITerm A] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
}

proc group_input {gate} {
    upvar block block register_root register_root
    if {$gate eq ""} {
        return [[$register_root getInst] findITerm A]
    }
    return [[$block findInst $gate] findITerm CLK]
}

# The first round pads by a guessed stage delay. Later rounds take the
# stage delay that the first round's pads gave, add pads to a group still
# early and take them off a group that went past the target. Each round is
# legalized before it is measured: legalization spreads a gate's pads in a
# full area, and at sign-off run top-t2's pads took 0.107 to 0.133 ns a
# stage against the 0.097 ns measured on their unlegalized places, which
# left the hit FIFO 0.3 ns late.
set target ""
set stage  $stage_guess
set group_pads [dict create]
for {set round 1} {$round <= 4} {incr round} {
    set means [gate_means]
    if {$target eq ""} {
        set ranked [lsort -real -index 1 [lmap {gate corners} $means {list $gate [dict get $corners slow]}]]
        lassign [lindex $ranked end] latest target
        utl::info FLW 928 "clock: group means before padding, [join [lmap entry $ranked {format {%s %s} [expr {[lindex $entry 0] eq {} ? {ungated} : [lindex $entry 0]}] [ns [lindex $entry 1]]}] {, }]"
    } elseif {$round == 2} {
        set shifts {}
        dict for {gate pads} $group_pads {
            lappend shifts [expr {([dict get $means $gate slow] - [dict get $before $gate slow]) / [llength $pads]}]
        }
        if {[llength $shifts]} {
            set stage [mean $shifts]
        }
    }
    set before $means
    set added   0
    set removed 0
    dict for {gate corners} $means {
        set offset [expr {$target - [dict get $corners slow]}]
        set input  [group_input $gate]
        set pads   [expr {[dict exists $group_pads $gate] ? [dict get $group_pads $gate] : {}}]
        if {$offset >= 0.04e-9} {
            set count [expr {max(1, round($offset / $stage))}]
            dict set group_pads $gate [concat $pads [pad_input $input $count]]
            incr added $count
        } elseif {$offset <= -0.04e-9 && [llength $pads]} {
            set count [expr {min([llength $pads], max(1, round(-$offset / $stage)))}]
            for {set index 0} {$index < $count} {incr index} {
                unpad_input $input [lindex $pads end]
                set pads [lrange $pads 0 end-1]
            }
            dict set group_pads $gate $pads
            incr removed $count
        }
    }
    detailed_placement
    estimate_parasitics -placement
    utl::info FLW 924 "clock: gate round $round, $added pad buffers added and $removed removed toward [ns $target] ns, [format %.0f [expr {$stage * 1e12}]] ps a stage"
    if {!$added && !$removed} break
}
set ranked [lsort -real -index 1 [lmap {gate corners} [gate_means] {list $gate [dict get $corners slow]}]]
utl::info FLW 929 "clock: group means after padding, [join [lmap entry $ranked {format {%s %s} [expr {[lindex $entry 0] eq {} ? {ungated} : [lindex $entry 0]}] [ns [lindex $entry 1]]}] {, }]"

# ------------------------------------------------------------------------------
# Leaf buffers
# ------------------------------------------------------------------------------

# {leaf {corner mean}} of the registers on each leaf net, by its driver
proc leaf_means {} {
    lassign [::clock_arrival::measure clk] name pins means
    set groups {}
    dict for {pin corners} $pins {
        set driver [clock_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver eq "NULL"} continue
        set leaf [[$driver getInst] getName]
        dict for {corner time} $corners {
            dict lappend sums $leaf,$corner $time
        }
        dict lappend groups $leaf [sta::sta_to_db_pin $pin]
    }
    set result {}
    foreach leaf [dict keys $groups] {
        foreach corner {slow fast} {
            dict set result $leaf $corner [mean [dict get $sums $leaf,$corner]]
        }
        dict set result $leaf pins [dict get $groups $leaf]
    }
    return [list $result $means]
}

# The tree builder leaves a few leaf nets, mostly those hung high in the
# tree beside further buffers, up to 0.15 ns ahead of the rest at the slow
# corner, against the top's share of 0.2 ns of skew. The registers of each
# leaf net more than 80 ps ahead of the median leaf move behind buffers of
# their own, so the rest of the tree below that net keeps its timing. A
# sg13g2_buf_4 leaf more than 80 ps behind the median, one that drives its
# registers over a long net, becomes a sg13g2_buf_8, and a sg13g2_buf_8 leaf
# a sg13g2_buf_16.
set leaf_pads 0
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]

# A buf_4 stage into four to eight registers at the slow corner
set leaf_stage 0.16e-9
lassign [leaf_means] leaves means
set ranked [lsort -real [lmap {leaf corners} $leaves {dict get $corners slow}]]
set target [lindex $ranked [expr {[llength $ranked] / 2}]]
set split 0
set widened 0
set wider [dict create sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
dict for {leaf corners} $leaves {
    set offset [expr {$target - [dict get $corners slow]}]
    set driver [$block findInst $leaf]
    set master [[$driver getMaster] getName]
    if {$offset < -0.08e-9 && [dict exists $wider $master]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $wider $master]]
        incr widened
        continue
    }
    if {$offset < 0.08e-9} continue
    set registers [dict get $corners pins]
    set net [[lindex $registers 0] getNet]
    set box [[lindex $registers 0] getBBox]
    set count [expr {max(1, round($offset / $leaf_stage))}]
    for {set index 0} {$index < $count} {incr index} {
        set pad [odb::dbInst_create $block $leaf_master clk_leaf_pad_$leaf_pads]
        [$pad findITerm A] connect $net
        set net [odb::dbNet_create $block clk_leaf_pad_${leaf_pads}_out]
        $net setSigType CLOCK
        [$pad findITerm X] connect $net
        $pad setLocation [expr {[$box xMin] - ($index + 1) * 3000}] [$box yMin]
        $pad setPlacementStatus PLACED
        incr leaf_pads
    }
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $net
    }
    incr split
}
estimate_parasitics -placement
utl::info FLW 925 "clock: registers of $split leaf nets more than 80 ps before the median [ns $target] ns moved behind $leaf_pads buffers, $widened leaves more than 80 ps after it widened"

# ------------------------------------------------------------------------------
# Top latency balance
# ------------------------------------------------------------------------------

# Buffers go in ahead of the top root until the top's registers arrive
# with the tiles' at every corner. Buffers rather than delay cells, since
# their delay tracks the trunk's across corners.
set root [$block findInst clk_top_root]
set pad_master [[ord::get_db] findMaster sg13g2_buf_2]
set pads 0

proc add_pad {} {
    upvar root root pad_master pad_master pads pads block block
    set input [[$root findITerm A] getNet]
    set pad [odb::dbInst_create $block $pad_master clk_top_pad_$pads]
    [$pad findITerm A] connect $input
    set net [odb::dbNet_create $block clk_top_pad_${pads}_out]
    $net setSigType CLOCK
    [$pad findITerm X] connect $net
    [$root findITerm A] disconnect
    [$root findITerm A] connect $net
    set box [$root getBBox]
    $pad setLocation [expr {[$box xMin] - ($pads % 8) * 4000}] [expr {[$box yMin] + ($pads / 8 + 1) * 3780}]
    $pad setPlacementStatus PLACED
    incr pads
}

# The extracted layout shows the top's registers later against the tiles'
# than this placement estimate does. The trunk's nets are routed on Metal3 at
# about 0.10 fF/um against the estimate's 0.17, so a 400 um trunk stage takes
# about 150 ps routed against 173 ps estimated at slow, and far more trunk
# lies ahead of the tile taps than ahead of the top root. The balance aims
# early by that shift, measured from the figure printed below (FLW-0922,
# after the pads) to the own clock-tree check on sign-off's extraction, the
# figure that the specification judges:
#   run top-r10: slow -0.404 -> -0.156 ns (+0.248), fast -0.192 -> -0.068 (+0.124)
#   run top-r11: slow -0.332 -> -0.209 ns (+0.123), fast -0.157 -> -0.077 (+0.080)
#   run dev-2:   slow -0.242 -> -0.065 ns (+0.177), fast -0.116 -> -0.026 (+0.090)
#   run dev-3:   slow -0.340 -> -0.159 ns (+0.181), fast -0.158 -> -0.067 (+0.091)
# The shift is the middle of runs top-r10 and top-r11 (runs, top_route_3),
# and runs dev-2 and dev-3 landed within 4 ps of it at slow and 10 ps at
# fast. Grounded fill then moves the tiles' mean a further 0.088 ns later than the
# top's at slow and 0.028 ns at fast, since the trunk to the taps gains more
# than the top's leaves (runs/fill_2.rst). The balance therefore aims half of
# that late, so that both the unfilled and the filled layout stay within the
# 0.1 ns limit.
set route_shift [dict create slow 0.18e-9 fast 0.10e-9]
set fill_aim    [dict create slow 0.044e-9 fast 0.014e-9]

set before [latency_offsets]
add_pad
estimate_parasitics -placement
set after [latency_offsets]

# One stage's delay at each corner, then the count that leaves the least
# offset at the worse corner
set stage {}
dict for {corner offset} $after {
    dict set stage $corner [expr {$offset - [dict get $before $corner]}]
}
set best_count 1
set best_error 1e9
for {set count 1} {$count <= 80} {incr count} {
    set worst 0.0
    dict for {corner offset} $before {
        set error [expr {abs($offset + $count * [dict get $stage $corner] + [dict get $route_shift $corner] \
                             - [dict get $fill_aim $corner])}]
        set worst [expr {max($worst, $error)}]
    }
    if {$worst < $best_error} {
        set best_error $worst
        set best_count $count
    }
}
while {$pads < $best_count} {
    add_pad
}
estimate_parasitics -placement
set offsets [latency_offsets]

# ------------------------------------------------------------------------------
# Clock figures
# ------------------------------------------------------------------------------

lassign [::clock_arrival::measure clk] name pins means
dict for {corner taps} [tap_arrivals] {
    set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
    set latencies {}
    dict for {pin corners} $pins {
        lappend latencies [dict get $corners $corner]
    }
    set top_skew [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
    set insertion [expr {[tcl::mathfunc::max {*}$taps] + [tile_insertion $corner]}]
    utl::info FLW 922 "clock $corner: tile taps [ns [tcl::mathfunc::min {*}$taps]] to [ns [tcl::mathfunc::max {*}$taps]] ns (spread [ns $spread]),\
        tile insertion [ns [tile_insertion $corner]] ns, top mean [ns [dict get $means $corner]] ns,\
        top spread [ns $top_skew] ns, top minus tiles [ns [dict get $offsets $corner]] ns\
        (expected after routing [ns [expr {[dict get $offsets $corner] + [dict get $route_shift $corner]}]] ns,\
        aim [ns [dict get $fill_aim $corner]] ns), latest tile register about [ns $insertion] ns"
}
utl::info FLW 923 "clock: $pads pad buffers ahead of the top root"

# ------------------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival, known only now
read_sdc $::env(TOP_SDC_FILE)

# Each SRAM's clock pins hang on a buffer of their own (above), whose routed
# wire came out later than this estimate: on the extracted layout of run
# top-r8 an SRAM data input missed hold by 0.034 ns at fast and 0.038 ns at
# slow, though repair had left every endpoint 0.10 ns. Repair here and after
# global routing counts 0.10 ns more hold uncertainty at those pins. The
# sign-off modes' SDCs are not touched.
foreach pin $::clock_sram_pins {
    set_clock_uncertainty -hold 0.15 [get_pins "[lindex $pin 0]/[lindex $pin 1]"]
}

# A shift path between two clock branches sees the skew of their pads,
# which the extracted layout reads later than this estimate: in run top-r18
# repair left every endpoint 0.13 ns, and sign-off read +0.022 ns at such a
# scan input (u_fold.read_data[24] into u_score.g_entry[0].record[14]),
# +0.001 ns in the flat timing of both levels. A flip-flop whose scan input
# comes from a flip-flop of another branch counts 0.10 ns more hold
# uncertainty in repair, here and after global routing.
source $::env(TOP_FLOW_DIR)/scan.tcl
set crossing_flops 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
    foreach driver [[$scan_input getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[[$source getMaster] findMTerm SCD] eq "NULL"} continue
        set branch [top_scan_branch_of [$inst findITerm CLK]]
        if {$branch eq "" || $branch ne [top_scan_branch_of [$source findITerm CLK]]} {
            set_clock_uncertainty -hold 0.15 [sta_pin [$inst findITerm CLK]]
            incr crossing_flops
        }
    }
}
utl::info FLW 959 "clock: $crossing_flops flip-flops take their scan input from another clock branch"

# hit_ready reaches a few registers clocked late (hit_valid, transfer) by a
# short path, and the hit data registers, clocked early, by a long one.
# After global routing, repair put a delay cell of about 1 ns at the port
# for the short paths (run top-r19), which the long paths could not afford:
# the flow read +0.112 ns on its own extraction, sign-off -0.139 ns and the
# flat timing of both levels about 0.14 ns less again. The registers that
# hit_ready reaches count 0.5 ns more setup uncertainty in repair, so that
# a hold delay is set only where those paths keep their slack.
set hit_ready_registers 0
foreach endpoint [get_fanout -from [get_ports hit_ready] -endpoints_only -flat] {
    set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $endpoint]]/CLK"]
    if {[llength $clock_pin]} {
        set_clock_uncertainty -setup 0.75 $clock_pin
        incr hit_ready_registers
    }
}
if {!$hit_ready_registers} {
    error "post_cts: hit_ready reaches no register"
}
utl::info FLW 960 "clock: $hit_ready_registers registers behind hit_ready count 0.5 ns more setup uncertainty"

# An SRAM output that drives a register far away breaks the macro's 64 fF
# load limit on the extracted layout (70.4 fF at u_loader.g_bank[1]
# A_DOUT[45], 230 um from its register, in the sign-off of run top-r9),
# which repair does not catch on the estimate. Each SRAM output whose
# farthest load lies more than 120 um away gets a buffer at its pin.
set sram_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "vsa_tile"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set far 0
        set loads {}
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            set box [$load getBBox]
            set far [expr {max($far, abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]))}]
            lappend loads [sta_pin $load]
        }
        if {$far <= [ord::microns_to_dbu 120.0] || ![llength $loads]} continue
        set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location [list $x $y] \
            -buffer_name sram_out_buf_$sram_buffers -net_name sram_out_net_$sram_buffers
        incr sram_buffers
    }
}
utl::info FLW 926 "clock: $sram_buffers SRAM outputs with a load beyond 120 um buffered at the pin"

# A clock gate that the balance moved away from its enable's driver leaves
# that net long and slow (a nor4_1 over 400 um, 2.99 ns of slew against
# 2.51 in the sign-off of run top-r9): the load and slew repair runs again
# on the built tree before timing repair.
estimate_parasitics -placement
repair_design_helper

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Spare flip-flops keep their clock pins from here on
spare_hold_flops
