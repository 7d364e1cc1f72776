# ==============================================================================
# eco.tcl
# Routed tile: fold-return hold and antenna diodes
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set source_dir [file join $::env(RESULTS_DIR) .. $::env(ECO_SOURCE_VARIANT)]

# Hold is judged as sign-off judges it: the fast corner alone, with the func
# constraints sourced on the routed layout. With both corners loaded the
# port budgets would count from another reference register.
if {$::env(CORNERS) ne "fast"} {
    error "eco: run with CORNERS=fast"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Sign-off's fast corner is the flow's extraction with every capacitance
# times 0.88 (*C_UNIT 0.88 PF). The ECO reads a copy so scaled, so that its
# hold figures equal sign-off's; at nominal RC they read 15 to 23 ps better
# at the fold-return inputs.
proc read_fast_spef {spef scaled} {
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT 0.88 PF} text]} {
        error "eco: $spef has no line *C_UNIT 1 PF"
    }
    set file [open $scaled w]
    puts -nonewline $file $text
    close $file
    utl::info FLW 952 "eco: parasitics from $spef, capacitance times 0.88"
    read_spef -corner fast $scaled
}
read_fast_spef $source_dir/6_final.spef $::env(RESULTS_DIR)/6_0_eco_source_fast.spef

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/vsa_tile_func.sdc

proc hold_figures {label} {
    set hold  [sta::worst_slack -min]
    set setup [sta::worst_slack -max]
    utl::info FLW 953 [format "eco %s: fast func worst hold %.4f ns, worst setup %.4f ns" $label $hold $setup]
}
hold_figures before

# ------------------------------------------------------------------------------
# Hold endpoints
# ------------------------------------------------------------------------------

# Endpoints under the margin, taken before any edit. The margin covers the
# neighbours that the detailed router moves and sign-off's own extraction.
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin   [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    utl::info FLW 954 [format "eco: hold %.4f ns at %s" $slack [get_full_name $pin]]
    lappend hold_pins $pin
}

# A delay cell costs about 0.6 ns at the slow corner, which only paths with
# several nanoseconds to spare can give; the fold-return inputs have about 5.
foreach pin $hold_pins {
    set setup [get_property $pin slack_max]
    if {$setup < 3.0} {
        error [format "eco: %s has %.3f ns of setup slack at the fast corner, too little for a delay cell" \
            [get_full_name $pin] $setup]
    }
}

# ------------------------------------------------------------------------------
# Antenna gates
# ------------------------------------------------------------------------------

# The flow's repair put the diodes for these gates 30 to 50 um away, where
# they join the net above the layer that breaks the rule. A diode placed on
# the gate's own site is legalised to the nearest free one.
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas_before.log
set antenna_gates {}
set file [open $::env(REPORTS_DIR)/6_0_eco_antennas_before.log]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net_name]} continue
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name term_name]} continue
    if {[string match *VIOLATED* $line] && ![dict exists $antenna_gates $inst_name/$term_name]} {
        dict set antenna_gates $inst_name/$term_name [list $net_name $inst_name]
        utl::info FLW 955 "eco: antenna violation on $net_name at $inst_name/$term_name"
    }
}
close $file

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

global_route -start_incremental

# A delay cell at each hold endpoint's own input, placed beside its register
set index 0
foreach pin $hold_pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set location [$inst getLocation]
    set x [ord::dbu_to_microns [lindex $location 0]]
    set y [ord::dbu_to_microns [lindex $location 1]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location [list $x $y] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
}

# A diode on each failing gate's own site
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
dict for {gate info} $antenna_gates {
    lassign $info net_name inst_name
    set net [$block findNet $net_name]
    set gate_inst [$block findInst $inst_name]
    set diode [odb::dbInst_create $block $diode_master eco_antenna_$index]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[$gate_inst getLocation]
    $diode setPlacementStatus PLACED
    incr index
}
global_connect

hold_figures "after edits"

# New cells take free sites, the rest locked
set touched {}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    lassign [$inst getLocation] x y
    utl::info FLW 956 [format "eco: new cell %s (%s) at %.2f %.2f" [$inst getName] \
        [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Wires of every net whose pins changed or moved
proc destroy_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
destroy_wires [dict keys $touched]
utl::info FLW 957 "eco: [dict size $touched] nets to reroute: [dict keys $touched]"

global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing, antennas and fill
# ------------------------------------------------------------------------------

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# The router can stop on untouched nets whose pins it finds no access to
# (DRT-1231, DRT-0206). Their wires are destroyed too and the route rerun.
proc route_nets {route_args} {
    for {set round 1} {1} {incr round} {
        set log_size [file size $::env(ECO_LOG)]
        if {![catch {detailed_route {*}$route_args} message]} {
            return
        }
        if {$round == 3} {
            error "eco: detailed_route failed three times: $message"
        }
        set file [open $::env(ECO_LOG)]
        seek $file $log_size
        set text [read $file]
        close $file
        set block [ord::get_db_block]
        set names {}
        foreach line [split "$text\n$message" \n] {
            if {![regexp {DRT-(1231|0206)} $line]} continue
            foreach word [regexp -all -inline {[^\s(),]+} $line] {
                set net [$block findNet $word]
                if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name term_name]} {
                    set inst [$block findInst $inst_name]
                    if {$inst ne "NULL" && [$inst findITerm $term_name] ne "NULL"} {
                        set net [[$inst findITerm $term_name] getNet]
                    }
                }
                if {$net ne "NULL"} {
                    lappend names [$net getName]
                }
            }
        }
        if {![llength $names]} {
            error "eco: detailed_route failed and named no net: $message"
        }
        utl::info FLW 958 "eco: rerouting [lsort -unique $names] after: $message"
        global_route -start_incremental
        destroy_wires [lsort -unique $names]
        global_route -end_incremental
    }
}

route_nets $route_args

# Rerouted nets can break the rules again
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    route_nets $route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]} {
    error "eco: antenna violations remain, see 6_0_eco_antennas.log"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
    error "eco: unrouted nets"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The constraints are the source's, whose reference register the ECO keeps
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Figures from the new layout's extraction at the fast corner. The extraction
# drops the router's minimum-area patches, so it runs after the database is
# written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_result.spef
read_fast_spef $::env(RESULTS_DIR)/6_0_eco_result.spef $::env(RESULTS_DIR)/6_0_eco_result_fast.spef
hold_figures "after route, extracted"
