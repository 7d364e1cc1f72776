# ==============================================================================
# flat_setup.tcl
# Flat two-level timing session for OpenSTA
# ==============================================================================
# Sourced by flat_timing.tcl and clock_tree.tcl, which pass their inputs in
# FLAT_* environment variables. A missing input fails the check.

proc flat_fail {message} {
    puts "FAIL $::flat_check $message"
    exit 1
}

proc flat_input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flat_fail "$name is not set"
    }
    return $::env($name)
}

proc flat_file {name} {
    set path [flat_input $name]
    if {![file readable $path]} {
        flat_fail "missing $name $path"
    }
    return $path
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set flat_check [expr {[info exists ::env(FLAT_CHECK)] ? $::env(FLAT_CHECK) : "flat"}]

# Corner slow, typ or fast; the top's SDC of one mode; the routed netlists with
# their parasitics, the top's holding the tiles as instances of vsa_tile.
set corner       [flat_input FLAT_CORNER]
set sdc_file     [flat_file FLAT_SDC]
set top_netlist  [flat_file FLAT_TOP_NETLIST]
set top_spef     [flat_file FLAT_TOP_SPEF]
set tile_netlist [flat_file FLAT_TILE_NETLIST]
set tile_spef    [flat_file FLAT_TILE_SPEF]

# ------------------------------------------------------------------------------
# Liberty of the corner
# ------------------------------------------------------------------------------

# The platform's copies, as sign-off reads them: its standard-cell Liberty is
# a revision older than the kit's, and the kit's timing tables differ.
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib_dirs [list $cell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib]
switch -- $corner {
    slow    { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    typ     { set cell_corner typ_1p20V_25C;   set sram_corner typ_1p20V_25C }
    fast    { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { flat_fail "unknown corner $corner" }
}
set liberty_files [list $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    foreach sram_lib_dir $sram_lib_dirs {
        if {[file readable $sram_lib_dir/${sram}_$sram_corner.lib]} break
    }
    lappend liberty_files $sram_lib_dir/${sram}_$sram_corner.lib
}
foreach lib $liberty_files {
    if {![file readable $lib]} {
        flat_fail "missing Liberty $lib"
    }
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design vsa_top]} {
    flat_fail "vsa_top does not link"
}

set tiles [get_cells -quiet -filter "ref_name == vsa_tile" *]
if {[llength $tiles] != 6} {
    flat_fail "found [llength $tiles] instances of vsa_tile, expected 6"
}
set tile_names [lsort [lmap tile $tiles {get_full_name $tile}]]

proc flat_read_parasitics {} {
    read_spef $::top_spef
    foreach tile $::tile_names {
        read_spef -path $tile $::tile_spef
    }
}

# The SDC measures its port delays on the built tree. A load set after the
# parasitics is timed wrongly until they are read again, so they are read on
# both sides of the SDC.
flat_read_parasitics
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
flat_read_parasitics

# Every driver with a load must carry parasitics. Unread inputs and unused
# SRAM outputs drive nothing and have no extracted net.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    flat_fail "unparsed parasitic annotation report"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    # A port's net carries the port's name.
    if {[llength [get_ports -quiet $name]]} {
        set nets [get_nets -quiet $name]
    } else {
        set nets [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    set loads 0
    if {[llength $nets]} {
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] eq "input"} {
                    incr loads
                }
            }
        }
    }
    if {$loads || ![llength $nets]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    flat_fail "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}
