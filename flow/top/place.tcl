# ==============================================================================
# place.tcl
# Scan chains, ties and spares of vsa_top after global placement
# ==============================================================================

source $::env(TOP_FLOW_DIR)/scan.tcl
source $::env(REPO_ROOT)/flow/common/ties.tcl
source $::env(REPO_ROOT)/flow/common/spares.tcl

# ------------------------------------------------------------------------------
# SRAM capture registers
# ------------------------------------------------------------------------------

# A register whose D is the only load of an SRAM output goes in front of that
# pin. Wire length alone puts such a register anywhere between the pin and its
# own loads, and the read path binds only once the tree clocks the SRAM ahead
# of the register: u_fold.read_data[15] stood 452 um from its pin behind two
# buffers and set the top's worst setup slack (run clean-6).
set block  [ord::get_db_block]
set clear  [ord::microns_to_dbu 8.0]
set reach  [ord::microns_to_dbu 60.0]
set moved  0
foreach sram [$block getInsts] {
    set master [$sram getMaster]
    if {![$master isBlock] || [$master getName] eq "vsa_tile"} continue
    set box [$sram getBBox]
    foreach output [$sram getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set flop [$load getInst]
        if {[[$load getMTerm] getName] ne "D" || [[$flop getMaster] findMTerm SCD] eq "NULL"} continue

        # Pins face the logic band from both SRAM rows
        set pin [$output getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
        if {[$pin yMax] > ([$box yMin] + [$box yMax]) / 2} {
            set y [expr {[$box yMax] + $clear}]
        } else {
            set y [expr {[$box yMin] - $clear - [[$flop getMaster] getHeight]}]
        }
        lassign [$flop getLocation] old_x old_y
        if {abs($old_x - $x) + abs($old_y - $y) <= $reach} continue
        $flop setLocation $x $y
        incr moved
    }
}
utl::info FLW 961 "place.tcl: $moved SRAM capture registers moved in front of their pins"

# ------------------------------------------------------------------------------
# Scan chains, ties and spares
# ------------------------------------------------------------------------------

# First stages of the handshake and reset synchronizers
top_scan_stitch u_tile_0 {
    *_sync.first_q*
    *_reset.stage_q\[0\]*
}

# One tie cell for up to 8 nearby pins
share_ties

# Logic band of the top: west of the tile row, between the SRAM rows
set core   [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_west  [$core xMin]
set band_east  [$core xMax]
set band_south [$core yMin]
set band_north [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "vsa_tile"} {
        set band_east [expr {min($band_east, [$box xMin])}]
    } elseif {[$box yMax] < $middle} {
        set band_south [expr {max($band_south, [$box yMax])}]
    } elseif {[$box yMin] > $middle} {
        set band_north [expr {min($band_north, [$box yMin])}]
    }
}

# Spare groups over the band, 7 x 2 for about 1% of the cells
spare_insert 7 2 [list $band_west $band_south $band_east $band_north] \
    [[$block findBTerm clk] getNet]

# As sinks of the tree builder, the spare flip-flops far from the top's
# ungated registers got leaf buffers and pads of their own (run top-s2).
# Their clock pins stay open here and join the built tree in post_cts.tcl.
foreach inst [$block getInsts] {
    if {[string match spare_g*_flop [$inst getName]]} {
        [$inst findITerm CLK] disconnect
    }
}

estimate_parasitics -placement
