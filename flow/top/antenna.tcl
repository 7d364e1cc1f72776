# ==============================================================================
# antenna.tcl
# Antenna diodes at the hardened blocks' pins and at the gates they drive
# ==============================================================================

# The router's antenna check sees neither the metal nor the gates inside a
# hardened block, and a driver or diode protects only the metal that joins
# it, so the top places diodes where its wires meet a block:
#  - beside each input pin of an SRAM, tied pins included, since the
#    SRAM's own wire from the pin to its gate takes up to 41% of the limit
#    of 200 (ADDR[7] of the two-port SRAM: 16.38 um2 of Metal2 over
#    0.2009 um2 of gate, a ratio of 82.4 in the SRAM's abstract) and the
#    top's wire to the pin adds the rest; the diode takes the nearest free
#    sites outside the SRAM's keep-out ring, across from the pin's Metal2
#    escape;
#  - beside each top-level gate that a tile or SRAM output drives, since the
#    driver inside the block joins the top's wire only through the pin;
#  - at the top's own ports, since the top is a hardened block of the chip:
#    beside each input pin, and, as the tile does at its ports, beside each
#    gate that an input reaches and beside each output's driver.
# The tile puts a diode beside every gate that its inputs reach and beside
# the driver of each output (flow/tile/antenna.tcl); the channels between
# the tiles hold no rows for diodes at the tile pins.
# Every diode takes the free sites nearest to its pin or gate after the
# clock tree (flow/common/diodes.tcl), so no placed cell or clock buffer
# moves and the tree is built on the placement that it would have without
# them.
source $::env(REPO_ROOT)/flow/common/diodes.tcl

set block [ord::get_db_block]
diodes::init sg13g2_antennanp
set reach [ord::microns_to_dbu 60.0]

lassign [diodes::protect_ports $reach] port_pins port_lost port_gates

set pins  0
set gates 0
foreach macro [$block getInsts] {
    set master [$macro getMaster]
    if {![$master isBlock]} continue
    set sram [expr {[$master getName] ne "vsa_tile"}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {$sram && [$iterm isInputSignal]} {
            lassign [diodes::iterm_point $iterm] x y
            diodes::place $net $x $y [diodes::pin_name sram_antenna [$macro getName]/[[$iterm getMTerm] getName]] $reach
            incr pins
            continue
        }
        if {![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
            if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
            lassign [diodes::iterm_point $load] x y
            diodes::place $net $x $y "block_antenna_$gates" $reach
            incr gates
        }
    }
}

global_connect
detailed_placement
check_placement -verbose
if {$port_pins} {
    error "antenna: $port_pins input ports hold a diode from placement, which the top does not place"
}
utl::info FLW 930 "antenna: [diodes::summary] for $pins SRAM input pins, $port_lost input ports,\
  $gates gates that a tile or SRAM drives and $port_gates gates and drivers of the ports"

source $::env(FASTROUTE_TCL)
