# ==============================================================================
# liberty.tcl
# Timing model of a final database at one corner
# ==============================================================================
# Run as: openroad -no_splash -exit flow/handoff/liberty.tcl, with
# HANDOFF_LIBS, HANDOFF_ODB, HANDOFF_SPEF, HANDOFF_SDC, HANDOFF_MODE,
# HANDOFF_LIBRARY, HANDOFF_STDCELL_LIB and HANDOFF_OUT in the environment.
# HANDOFF_SDC is the stand-alone SDC of that mode and corner, and
# HANDOFF_STDCELL_LIB the standard-cell library of that corner.

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set design [[ord::get_db_block] getName]

# Ports stay undriven. write_timing_model would count a driving cell into
# every arc of its port, the clock's into every arc of the model, while the
# level above times its own drivers into these pins.
set channel [open $::env(HANDOFF_SDC) r]
set constraints [lsearch -all -inline -not -glob [split [read $channel] \n] "set_driving_cell *"]
close $channel

# In shift the case analysis holds scan_en and test_mode at 1, and a pin held
# constant gets no arc. The shift view leaves them free, so that it carries
# their arcs and those of the scan ports, and the level above sets them.
set freed {}
if {$::env(HANDOFF_MODE) eq "shift"} {
    foreach line [lsearch -all -inline -glob $constraints "set_case_analysis *"] {
        if {![regexp {\{([^\}]*)\}\]\s*$} $line -> objects]} {
            error "liberty.tcl: unread case analysis: $line"
        }
        lappend freed {*}$objects
    }
    set constraints [lsearch -all -inline -not -glob $constraints "set_case_analysis *"]
    if {![llength $freed]} {
        error "liberty.tcl: [file tail $::env(HANDOFF_SDC)] holds no case analysis to free"
    }
}

set undriven $::env(HANDOFF_OUT).sdc
set channel [open $undriven w]
puts $channel [join $constraints \n]
close $channel
read_sdc $undriven
file delete $undriven

# The model would otherwise include the source latency
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set written $::env(HANDOFF_OUT).write_timing_model
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $design $written

set channel [open $written r]
set model [read $channel]
close $channel
file delete $written

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# write_timing_model lists the supply ports as plain inputs. They are written
# as pg_pin groups instead, at the voltage that the corner's standard-cell
# library gives the supply in a voltage_map, else at its nom_voltage.
set supplies {}
foreach type {POWER GROUND} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] eq $type} {
            dict set supplies [$bterm getName] $type
        }
    }
}
if {![dict size $supplies]} {
    error "liberty.tcl: $design has no supply port"
}

set channel [open $::env(HANDOFF_STDCELL_LIB) r]
set cells [read $channel]
close $channel
if {![regexp {\mnom_voltage\s*:\s*([0-9.]+)} $cells -> nominal]} {
    error "liberty.tcl: no nom_voltage in $::env(HANDOFF_STDCELL_LIB)"
}
set voltages {}
dict for {name type} $supplies {
    set volts [expr {$type eq "POWER" ? $nominal : 0}]
    regexp "\\mvoltage_map\\s*\\(\\s*$name\\s*,\\s*(\[0-9.\]+)" $cells -> volts
    dict set voltages $name [format %.2f $volts]
}

# Line ranges of the supply pin groups and of any arc related to a supply.
# The writer puts every brace on a line of its own.
set lines [split $model \n]
set stack {}
set dropped {}
set directions {}
set nominal_line -1
set first_pin -1
set found {}
set index 0
foreach line $lines {
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$} $line -> kind name]} {
        if {[lindex $stack end 0] eq "cell" && $first_pin < 0} {
            set first_pin $index
        }
        lappend stack [list $kind $name $index {}]
    } elseif {[regexp {^\s*\}\s*$} $line]} {
        lassign [lindex $stack end] kind name start arcs
        set stack [lrange $stack 0 end-1]
        if {$kind in {pin bus bundle} && [dict exists $supplies $name]} {
            lappend dropped $start $index
            lappend found $name
        }
        if {$kind eq "timing" && 1 in [lmap pin $arcs { dict exists $supplies $pin }]} {
            lappend dropped $start $index
        }
    } elseif {[string match {*[\{\}]*} $line]} {
        error "liberty.tcl: line [expr {$index + 1}] of the model opens and closes groups: $line"
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]*)} $line -> pins]} {
        lset stack end 3 [concat [lindex $stack end 3] $pins]
    } elseif {[regexp {^\s*direction\s*:} $line] && [lindex $stack end 0] eq "pin"} {
        dict set directions $index 1
    } elseif {[regexp {^\s*nom_voltage\s*:} $line] && [lindex $stack end 0] eq "library"} {
        set nominal_line $index
    }
    incr index
}
foreach name [dict keys $supplies] {
    if {$name ni $found} {
        error "liberty.tcl: write_timing_model wrote no pin group of $name"
    }
}
if {$nominal_line < 0 || $first_pin < 0} {
    error "liberty.tcl: no nom_voltage or no pin in the model"
}

# Related supplies only where one power and one ground leave no choice
set powers [dict keys [dict filter $supplies value POWER]]
set grounds [dict keys [dict filter $supplies value GROUND]]
set bias {}
if {[llength $powers] == 1 && [llength $grounds] == 1} {
    set bias [list related_power_pin $powers related_ground_pin $grounds]
}

set skip [lrepeat [llength $lines] 0]
foreach {start end} $dropped {
    for {set index $start} {$index <= $end} {incr index} {
        lset skip $index 1
    }
}
set edited {}
set index 0
foreach line $lines {
    regexp {^\s*} $line indent
    if {$index == $first_pin} {
        dict for {name type} $supplies {
            lappend edited "${indent}pg_pin ($name) \{"
            lappend edited "$indent  voltage_name : $name;"
            lappend edited "$indent  pg_type : [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}];"
            lappend edited "$indent\}"
        }
    }
    if {![lindex $skip $index]} {
        lappend edited $line
    }
    if {$index == $nominal_line} {
        dict for {name volts} $voltages {
            lappend edited "${indent}voltage_map ($name, $volts);"
        }
    }
    if {[dict exists $directions $index] && ![lindex $skip $index]} {
        foreach {attribute name} $bias {
            lappend edited "$indent$attribute : $name;"
        }
    }
    incr index
}
set model [join $edited \n]

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "/* [file tail $::env(HANDOFF_OUT)]: $design timing model, generated by"
puts $channel "   flow/handoff/liberty.tcl with write_timing_model from the final database,"
puts $channel "   [file tail $::env(HANDOFF_SPEF)] and [file tail $::env(HANDOFF_SDC)] without its"
if {[llength $freed]} {
    puts $channel "   driving cells and without the case analysis on"
    set words [lmap object $freed { string cat $object , }]
    lset words end "[lindex $freed end]."
    set line "  "
    foreach word $words {
        if {[string length "$line $word"] > 76} {
            puts $channel $line
            set line "  "
        }
        append line " $word"
    }
    puts $channel $line
} else {
    puts $channel "   driving cells."
}
set pg_pins [lmap {name volts} $voltages { string cat "$name $volts V" }]
puts $channel "   Supplies as pg_pin groups: [join $pg_pins {, }]. Do not edit. */"
puts -nonewline $channel $model
close $channel
puts "liberty.tcl: $::env(HANDOFF_OUT)"
