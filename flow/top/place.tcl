# ==============================================================================
# place.tcl
# Scan chains of vsa_top after global placement
# ==============================================================================

source $::env(TOP_FLOW_DIR)/scan.tcl
source $::env(REPO_ROOT)/flow/common/ties.tcl

# First stages of the handshake and reset synchronizers
top_scan_stitch u_tile_0 {
    *_sync.first_q*
    *_reset.stage_q\[0\]*
}

# One tie cell for up to 8 nearby pins
share_ties

estimate_parasitics -placement
