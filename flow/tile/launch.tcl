# ==============================================================================
# launch.tcl
# Output launch registers beside their pins
# ==============================================================================

# An output leaves the tile within 1.5 ns of the mean clock arrival, so every
# net from its launching register to the pin stays within 300 um of the pin.
# scripts/check_floorplan.py holds the placed tile to the same limit.
set ::launch_limit_um 300.0

proc launch_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"}]
}

proc launch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# The register that launches an output port and the buffers between them,
# nearest the pin first. Ports behind a constant or an input (feedthroughs)
# have none.
proc launch_path {bterm} {
    set net [$bterm getNet]
    set buffers {}
    while {$net ne "NULL"} {
        set driver [launch_driver $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[launch_is_register $inst]} {
            return [list $inst $buffers]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        lappend buffers $inst
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# Clocked output ports with their launch paths
proc launch_ports {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set path [launch_path $bterm]
        if {[llength $path]} {
            lappend ports [list $bterm {*}$path]
        }
    }
    return $ports
}

proc launch_pin_point {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc launch_distance {inst point} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}
