# ==============================================================================
# antenna.tcl
# Antenna diodes at the tile's ports
# ==============================================================================

# The top reads the tile as an abstract without antenna values, so a net that
# crosses the tile's edge is checked only in part at either level. Each input
# gets a diode beside every gate it reaches inside the tile, and each output a
# diode beside its driver, which protects the gates it drives outside the tile
# through the pin.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set core   [$block getCoreArea]
set x_high [expr {[$core xMax] - [$diode getWidth]}]
set y_high [expr {[$core yMax] - [$diode getHeight]}]

set count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue

    set direction [$bterm getIoType]
    foreach iterm [$net getITerms] {
        if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
        if {$direction ne "INPUT" && ![$iterm isOutputSignal]} continue

        set box  [[$iterm getInst] getBBox]
        set x    [expr {max([$core xMin], min([$box xMin], $x_high))}]
        set y    [expr {max([$core yMin], min([$box yMin], $y_high))}]
        set inst [odb::dbInst_create $block $diode "port_antenna_$count"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        incr count
    }
}

global_connect
detailed_placement
check_placement -verbose
utl::info FLW 920 "antenna.tcl: $count diodes at the tile's ports"
