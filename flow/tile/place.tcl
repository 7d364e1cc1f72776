# ==============================================================================
# place.tcl
# Scan chains, regions, ties and spares after global placement
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/common/ties.tcl
source $::env(PROJECT_ROOT)/flow/common/spares.tcl

source $::env(TILE_FLOW_DIR)/launch.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Output launch registers
# ------------------------------------------------------------------------------

# Registers and port buffers farther than half the limit from their pin go
# beside it, leaving the other half to legalization and repair. Loads of the
# launch net that lie beyond the same reach move behind a branch buffer
# beside the register, so that the port's path drives only local pins.
set reach  [ord::microns_to_dbu [expr {$::launch_limit_um / 2}]]
set branch [[ord::get_db] findMaster sg13g2_buf_4]
set moved  0
set split  0
foreach port [launch_ports $block] {
    lassign $port bterm register buffers
    set pin [launch_pin_point $bterm]
    lassign $pin pin_x pin_y
    set east [expr {$pin_x > ([$core xMin] + [$core xMax]) / 2}]
    set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [$branch getHeight]))}]
    set x [expr {$east ? [$core xMax] : [$core xMin]}]

    if {[launch_distance $register $pin] > $reach} {
        foreach inst [concat $buffers [list $register]] {
            set width [[$inst getMaster] getWidth]
            if {$east} {
                set x [expr {$x - $width}]
                $inst setLocation $x $y
            } else {
                $inst setLocation $x $y
                set x [expr {$x + $width}]
            }
            $inst setPlacementStatus PLACED
        }
        incr moved
    }

    set net [[$register findITerm Q] getNet]
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [launch_distance [$iterm getInst] $pin] > $reach} {
            lappend far $iterm
        }
    }
    if {![llength $far]} continue

    regsub -all {[^A-Za-z0-9]+} [$bterm getName] {_} stem
    set buffer [odb::dbInst_create $block $branch "launch_branch_$stem"]
    set branch_net [odb::dbNet_create $block "launch_branch_${stem}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $branch_net
    }
    set box [$register getBBox]
    if {$east} {
        $buffer setLocation [expr {[$box xMin] - [$branch getWidth]}] [$box yMin]
    } else {
        $buffer setLocation [$box xMax] [$box yMin]
    }
    $buffer setPlacementStatus PLACED
    incr split
}
utl::info FLW 912 "place.tcl: $moved launch registers moved to their pins, $split far load groups behind a branch buffer"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Segments south to north, in the order of their pin lanes: eastbound chain c
# runs west to east, westbound chain c back east to west.
set segments {}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend segments [list "scan_e_in\[$chain\]" "scan_e_out\[$chain\]" east]
    lappend segments [list "scan_w_in\[$chain\]" "scan_w_out\[$chain\]" west]
}

# The release flop is the first stage of the reset synchronizer. A chain
# ends on a flip-flop within the same reach of its scan output.
scan_stitch_chains $segments {u_release/*} 24 [expr {$::launch_limit_um / 2}]

# The west band holds the fold return registers, port buffers and port
# diodes. The spare grid starts at the band's middle, so that the groups
# stand clear of it and its cells stay within reach.
set band [lindex [[$block findRegion west_band] getBoundaries] 0]
set grid_west [expr {([$band xMin] + [$band xMax]) / 2}]

# The band served global placement only.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# One tie cell for up to 8 nearby pins
share_ties

# Spare groups, 4 x 5 for about 1% of the cells
spare_insert 4 5 [list $grid_west [$core yMin] [$core xMax] [$core yMax]] \
    [[$block findBTerm clk] getNet]

estimate_parasitics -placement
