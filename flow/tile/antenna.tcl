# ==============================================================================
# antenna.tcl
# Antenna diodes at the tile's ports
# ==============================================================================

# The top reads the tile as an abstract, and its GDS joins the top's wires
# to the tile's gates through the pins, so the tile protects every gate on a
# net that crosses its edge at the tile's own level:
#  - each input has a diode beside its pin, fixed there after global
#    placement (place.tcl) and joined to the pin's net here, which joins
#    the net on low metal before any wire of the level above reaches the
#    tile's gates, and gets one beside every gate that it reaches inside
#    the tile;
#  - each output gets a diode beside its driver, which protects the gates
#    it drives outside the tile through the pin.
# Each gate's and driver's diode takes the free sites nearest to it
# (flow/common/diodes.tcl), so no placed cell or clock buffer moves.
source $::env(PROJECT_ROOT)/flow/common/diodes.tcl

diodes::init sg13g2_antennanp
set reach [ord::microns_to_dbu 60.0]

# The pin diodes stand since placement (place.tcl) and join their pins'
# nets here; a pin without one gets one in the nearest free sites.
lassign [diodes::protect_ports $reach] pins lost gates

global_connect
detailed_placement
check_placement -verbose
utl::info FLW 920 "antenna.tcl: [diodes::summary]; $pins input pins with a diode from placement, $lost without one given one here; $gates beside the gates and drivers of the ports"
