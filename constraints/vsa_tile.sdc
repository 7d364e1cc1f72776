# ==============================================================================
# vsa_tile.sdc
# Tile constraints for every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Sign-off reads func and shift. The flow reads merged, in which scan_en_in and
# test_mode_in stay free, so that placement and hold repair see the shift paths
# at the functional period.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

switch -- $mode {
    func    { set period 8.51 }
    shift   { set period 40.0 }
    merged  { set period 8.51 }
    default { error "vsa_tile.sdc: unknown mode $mode" }
}

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

# Both are static in each sign-off mode.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en_in]
    set_case_analysis 0 [get_ports test_mode_in]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en_in]
    set_case_analysis 1 [get_ports test_mode_in]
}

# ------------------------------------------------------------------------------
# Boundary drivers, loads and derates
# ------------------------------------------------------------------------------

# The timing views are written with undriven ports. write_timing_model counts
# a port's driving cell into its arcs, the clock's into every one, while the
# top times its own drivers into the tile's pins.
if {!([info exists ::tile_view] && $::tile_view)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# The flow keeps every transition within 0.75 ns at the slow corner. Grounded
# fill beside drive-1 cells on long nets, with transitions up to 1.46 ns,
# cost one path 0.31 ns (run dev-1). The timing views and sign-off keep the
# library's limits.
if {$mode eq "merged" && !([info exists ::tile_view] && $::tile_view)} {
    set_max_transition 0.75 [current_design]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set code_in [get_ports {res_code_in[*]}]
set east_in [get_ports {
    res_valid_in res_start_in
    m_in[*] i_in[*] d_in[*] r_in[*]
    par_data_in[*] par_index_in[*] par_load_in par_active_in
}]
set east_out [get_ports {
    rst_n_out
    res_valid_out res_start_out res_code_out[*]
    m_out[*] i_out[*] d_out[*] r_out[*] state_valid_out state_start_out
    par_data_out[*] par_index_out[*] par_load_out par_active_out
}]
set west_in  [get_ports {ret_data_in[*] ret_valid_in ret_start_in}]
set west_out [get_ports {ret_data_out[*] ret_valid_out ret_start_out}]

set scan_in  [get_ports {scan_e_in[*] scan_w_in[*]}]
set scan_out [get_ports {scan_e_out[*] scan_w_out[*]}]
set test_in  [get_ports {scan_en_in test_mode_in}]
set test_out [get_ports {scan_en_out test_mode_out}]

set reset_in [get_ports {rst_n_in rst_port_n_in}]

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ------------------------------------------------------------------------------

# Tile to tile, a net leaves 0.0 to 1.5 ns and arrives -0.2 to 2.0 ns after
# the mean clock arrival. In shift every port has 30% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
    set input_max  [expr {0.3 * $period}]
    set output_max [expr {0.3 * $period}]
} else {
    set input_max  2.0
    set output_max [expr {$period - 1.5}]
}
set input_min  -0.2
set output_min 0.0

set clocked_in  [concat $east_in $west_in $scan_in]
set clocked_out [concat $east_out $west_out $scan_out]
if {$mode ne "merged"} {
    lappend clocked_in  {*}$code_in {*}$test_in
    lappend clocked_out {*}$test_out
}

set_input_delay  {*}$outside -max $input_max  $clocked_in
set_input_delay  {*}$outside -min $input_min  $clocked_in
set_output_delay {*}$outside -max $output_max $clocked_out
set_output_delay {*}$outside -min $output_min $clocked_out

# The flow times the residue code 0.4 ns later than its budget. Sign-off's
# slow extraction read the paths from res_code_in to the first PE's emission
# registers up to 0.33 ns below the flow's own figure (run tile-r15), and no
# other path of the tile within 0.5 ns of zero.
if {$mode eq "merged"} {
    set_input_delay {*}$outside -max [expr {$input_max + 0.4}] $code_in
    set_input_delay {*}$outside -min $input_min $code_in
}

# In merged mode the test controls switch and take the test ports' budget,
# 30% of the period each way; their feedthroughs then fit the period.
if {$mode eq "merged"} {
    set_input_delay  {*}$outside -max [expr {0.3 * $period}] $test_in
    set_input_delay  {*}$outside -min 0.0 $test_in
    set_output_delay {*}$outside -max [expr {0.3 * $period}] $test_out
    set_output_delay {*}$outside -min 0.0 $test_out
}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Both resets assert asynchronously and come from another tile or the top
# without a common launch edge. Each is bounded at the 2.0 ns input budget,
# clock latency left out; with the neighbour's 1.5 ns output budget and the
# release flop's recovery that fits one period. rst_port_n_in also reaches
# rst_port_n_out and, in test mode, every reset register.
# In shift the port reset reaches every reset register through the test
# bypass. It is held static around the shift edges, so there it takes the
# test ports' 30% of the period.
if {$mode eq "shift"} {
    set reset_bound [expr {0.3 * $period}]
} else {
    set reset_bound 2.0
}
set_max_delay $reset_bound -ignore_clock_latency -from $reset_in

# Asynchronous, so no hold relation to clk exists.
set_false_path -hold -from $reset_in
