# ==============================================================================
# clock_tree.tcl
# Block-wide clock insertion delay and skew, one corner
# ==============================================================================
# Run as: sta -no_splash -exit scripts/clock_tree.tcl, with the FLAT_*
# variables of flat_setup.tcl in the environment and the SDC of mode func.

set ::env(FLAT_CHECK) clock_tree
if {[catch {source [file join [file dirname [info script]] flat_setup.tcl]} message]} {
    puts "FAIL clock_tree session failed: [lindex [split $message \n] 0]"
    exit 1
}

# ------------------------------------------------------------------------------
# Limits of the specification
# ------------------------------------------------------------------------------

set insertion_limit 5.1
set skew_limit      0.7
set tap_limit       0.1
set tile_limit      0.3
# Shares of the 0.7 ns as re-derived for release 1.2 (specification,
# section 8.4): the top's gated branches allow 0.45 ns inside the top, and
# the top's mean stays within 0.1 ns of the tiles' mean.
set top_limit       0.45
set mean_limit      0.1

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

# Late arrival of the rising edge, with the SDC's derates
proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        flat_fail "$::corner: no clock arrival at [get_full_name $pin]"
    }
    return $time
}

proc clock_of {pin} {
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $names] != 1} {
        flat_fail "$::corner: [get_full_name $pin] is clocked by [llength $names] clocks"
    }
    return [lindex $names 0]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins by clock and by place, a tile instance or the top.
# Skew is judged per clock, since clk and reg_clk are asynchronous.
set registers 0
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell] || [string match *lgcp* $cell]} continue
    set name [get_full_name $pin]
    set place top
    foreach tile $tile_names {
        if {[string match $tile/* $name]} {
            set place $tile
        }
    }
    set time [arrival $pin]
    dict lappend latency [clock_of $pin] $time
    if {[clock_of $pin] eq "clk"} {
        dict lappend core $place $time
    }
    incr registers
}
if {!$registers || ![dict exists $latency clk]} {
    flat_fail "$corner: no register clock pin on clk"
}
foreach place [concat top $tile_names] {
    if {![dict exists $core $place]} {
        flat_fail "$corner: no register on clk in $place"
    }
}

# Tile taps: the pins inside each tile on its clock port net
set taps {}
foreach tile $tile_names {
    set times {}
    foreach pin [get_pins -quiet -of_objects [get_nets $tile/clk]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_hierarchical] == 0} {
            lappend times [arrival $pin]
        }
    }
    if {![llength $times]} {
        flat_fail "$corner: no tap found inside $tile"
    }
    dict set taps $tile [tcl::mathfunc::max {*}$times]
}

# SRAM clock pins, reported beside
set sram_times {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[string match *_CLK [get_name $pin]] && ![string match *BIST* [get_name $pin]]} {
            lappend sram_times [arrival $pin]
        }
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set all {}
dict for {clock times} $latency {
    lappend all {*}$times
}
set insertion [tcl::mathfunc::max {*}$all]
set skew      [spread [dict get $latency clk]]
set tap       [spread [dict values $taps]]
set tile_means {}
set tile_all   {}
set tile_skew  0.0
set tile_worst ""
foreach tile $tile_names {
    set times [dict get $core $tile]
    lappend tile_means [mean $times]
    lappend tile_all {*}$times
    set value [spread $times]
    puts [format "  %-9s tap %.3f ns, registers %.3f to %.3f ns (skew %.3f, mean %.3f)" $tile \
        [dict get $taps $tile] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $value [mean $times]]
    if {$value > $tile_skew || $tile_worst eq ""} {
        set tile_skew $value
        set tile_worst $tile
    }
}
set top_times [dict get $core top]
set top_skew  [spread $top_times]
set mean_gap  [expr {abs([mean $top_times] - [mean $tile_all])}]
puts [format "  %-9s registers %.3f to %.3f ns (skew %.3f, mean %.3f)" top \
    [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times] $top_skew [mean $top_times]]
dict for {clock times} $latency {
    if {$clock ne "clk"} {
        puts [format "  %-9s %d registers %.3f to %.3f ns (skew %.3f)" $clock [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [spread $times]]
        if {[spread $times] > $skew_limit} {
            lappend misses "$clock skew"
        }
    }
}
if {[llength $sram_times]} {
    puts [format "  SRAM clock pins %.3f to %.3f ns (not judged)" \
        [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
} else {
    puts "  no SRAM clock pin found"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {![info exists misses]} {
    set misses {}
}
foreach {label value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit \
        taps $tap $tap_limit "tile skew" $tile_skew $tile_limit "top skew" $top_skew $top_limit \
        "top to tile mean" $mean_gap $mean_limit] {
    if {$value > $limit} {
        lappend misses $label
    }
}
set figures [format "%s: insertion %.3f ns (%.1f), skew %.3f (%.1f), taps %.3f (%.1f), tile %.3f in %s (%.1f), top %.3f (%.2f), top to tile mean %.3f (%.1f); %d register clock pins" \
    $corner $insertion $insertion_limit $skew $skew_limit $tap $tap_limit $tile_skew $tile_worst $tile_limit \
    $top_skew $top_limit $mean_gap $mean_limit $registers]
if {[llength $misses]} {
    puts "FAIL clock_tree $figures; over: [join $misses {, }]"
    exit 1
}
puts "PASS clock_tree $figures"
exit 0
