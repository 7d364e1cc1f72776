# ==============================================================================
# sta.tcl
# Hand-off views of a level in a plain OpenSTA session
# ==============================================================================
# Run as: sta -no_splash -exit flow/handoff/sta.tcl, with HANDOFF_LIBS,
# HANDOFF_NETLIST, HANDOFF_DESIGN, HANDOFF_SPEF and HANDOFF_SDC in the
# environment. Reads nothing but these files.

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
puts "Views read"

# ------------------------------------------------------------------------------
# Annotation and constraints
# ------------------------------------------------------------------------------

# A driver without parasitics counts only where it has a load, since the
# tree's dummy loads and the reserved input bits drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    if {[llength [get_fanout -from [sta::find_pin $name] -pin_levels 1]] > 1} {
        lappend unannotated $name
    }
}
puts $annotation
puts "Unannotated nets: [llength $unannotated] [lrange $unannotated 0 9]"

check_setup -verbose

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

puts "worst setup slack [format %.4f [worst_slack -max]] ns"
puts "worst hold slack [format %.4f [worst_slack -min]] ns"
report_tns -digits 4
report_checks -path_delay max -fields {fanout cap slew} -digits 4
report_checks -path_delay min -fields {fanout cap slew} -digits 4
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 4
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 4
