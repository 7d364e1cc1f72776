# ==============================================================================
# eco_clock.tcl
# Top and tile clock means at one corner
# ==============================================================================

# Run with one corner in CORNERS, as sign-off times one corner a session.
# A SPEF read without -corner in a two-corner session leaves the fast taps
# 20 ps early and the top mean 33 ps early.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
if {[llength $::env(CORNERS)] != 1} {
    error "eco_clock: CORNERS holds [llength $::env(CORNERS)] corners, not one"
}
set corner $::env(CORNERS)

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# ------------------------------------------------------------------------------
# Clock figures
# ------------------------------------------------------------------------------

# Insertion inside the tile, as the middle of its view's shortest and
# longest clock tree paths (as in post_cts.tcl)
proc tile_insertion {corner} {
    set path $::env(TILE_LIB_DIR)/vsa_tile_$corner.lib
    set file [open $path]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min max} {
        set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(\w+\)\s*\{[^\}]*values\(\s*"([-0-9.e]+)} $kind]
        if {![regexp $pattern $text -> value]} {
            error "eco: no ${kind}_clock_tree_path in $path"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0 * 1e-9}]
}

# {corner {taps top_spread top_mean offset}} with offset = top mean minus
# the tiles' register mean
proc clock_figures {label} {
    lassign [::clock_arrival::measure clk] name pins means
    set taps {}
    foreach pin [get_pins u_tile_*/clk] {
        set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict for {corner time} [dict get $at clk] {
            dict lappend taps $corner $time
        }
    }
    set figures {}
    dict for {corner times} $taps {
        set latencies {}
        dict for {pin corners} $pins {
            lappend latencies [dict get $corners $corner]
        }
        set tile_mean [expr {[mean $times] + [tile_insertion $corner]}]
        set offset    [expr {[dict get $means $corner] - $tile_mean}]
        dict set figures $corner [list $times [spread $latencies] [dict get $means $corner] $offset]
        utl::info FLW 931 "eco $label $corner: taps [ns [tcl::mathfunc::min {*}$times]] to\
            [ns [tcl::mathfunc::max {*}$times]] ns (spread [ns [spread $times]]), top registers\
            spread [ns [spread $latencies]] ns, top mean [ns [dict get $means $corner]] ns, tile\
            mean [ns $tile_mean] ns, top minus tiles [ns $offset] ns"
    }
    return $figures
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set figures [dict get [clock_figures $::env(FLOW_VARIANT)] $corner]
lassign $figures taps top_spread top_mean offset

# Delay of one root pad, from the ends of the chain ahead of clk_top_root
set chain {}
set net [[[$block findInst clk_top_root] findITerm A] getNet]
while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} break
    set pad [$driver getInst]
    if {![string match clk_top_pad_* [$pad getName]] || [llength [$net getITerms]] != 2} break
    lappend chain $pad
    set net [[$pad findITerm A] getNet]
}
if {![llength $chain]} {
    error "eco_clock: no pad buffer ahead of clk_top_root"
}
set at_root  [dict get [::clock_arrival::at_vertex [lindex [[get_pins clk_top_root/A] vertices] 0] rise] clk $corner]
set at_chain [dict get [::clock_arrival::at_vertex [lindex [[get_pins [[lindex $chain end] getName]/A] vertices] 0] rise] clk $corner]
set stage [expr {($at_root - $at_chain) / [llength $chain]}]

set hold  [sta::worst_slack -min -scene $corner]
set setup [sta::worst_slack -max -scene $corner]
utl::info FLW 939 [format "eco_clock %s %s: %d root pads of %.3f ns, worst setup %.3f ns, worst hold %.3f ns" \
    $::env(FLOW_VARIANT) $corner [llength $chain] [expr {$stage * 1e9}] $setup $hold]

set file [open $::env(ECO_CLOCK_FILE) w]
puts $file [list corner $corner offset $offset stage $stage pads [llength $chain] \
    tap_spread [spread $taps] top_spread $top_spread setup $setup hold $hold]
close $file

# Limits of the specification, judged when asked
if {[info exists ::env(ECO_CLOCK_JUDGE)] && $::env(ECO_CLOCK_JUDGE)} {
    set misses {}
    foreach {label value limit} [list "tap spread" [spread $taps] 0.1e-9 "top spread" $top_spread 0.2e-9 \
            "top to tile mean" [expr {abs($offset)}] 0.2e-9] {
        if {$value > $limit} {
            lappend misses $label
        }
    }
    if {$setup < 0.0 || $hold < 0.0} {
        lappend misses "timing"
    }
    if {[llength $misses]} {
        error "eco_clock $corner: over [join $misses {, }]"
    }
}
