# ==============================================================================
# pe_side_clamp.tcl
# Register-cut miter of the element and its mutant
# ==============================================================================
# Run from the repository root as:
#   MUTANT_BIT=1 MITER=build/formal/pe_bit1/miter.il yosys -c tests/formal/pe_side_clamp.tcl

set mutant_bit $::env(MUTANT_BIT)
set miter_file $::env(MITER)

# ------------------------------------------------------------------------------
# Element as Yosys reads it
# ------------------------------------------------------------------------------

yosys read_verilog -sv -lib tests/formal/sg13g2_slgcp_1.sv
yosys read_slang --top vsa_pe rtl/vsa_pkg.sv rtl/vsa_clock_gate.sv rtl/vsa_pe.sv
yosys hierarchy -top vsa_pe
yosys proc
yosys flatten
yosys opt_clean

# ------------------------------------------------------------------------------
# Mutant
# ------------------------------------------------------------------------------

# clamp(side_sum) in best_match is the only $gt cell with side_sum on pin A,
# so the inverter lands at exactly that use of clamp.
yosys rename -enumerate -pattern side_over_max% w:side_sum %co1 t:\$gt %i
yosys select -assert-count 1 c:side_over_max*
yosys select -assert-count 1 c:side_over_max0 %x:+\[A\] w:side_sum %i

yosys copy vsa_pe gate
yosys rename vsa_pe gold
yosys mutate -mode inv -module gate -cell side_over_max0 -port A -portbit $mutant_bit

# ------------------------------------------------------------------------------
# Register cut
# ------------------------------------------------------------------------------

# Every register becomes an input (its output) and an output (its data and
# clock), matched by name between the two copies. The clock gate cells become
# ports in the same way, so their enables are compared too. Equal next state
# and outputs from any equal state then give equal behaviour from any equal
# start, by induction over the cycles.
yosys async2sync
yosys autoname t:\$dff %x:+\[Q\] t:\$dff %d
yosys expose -evert-dff gold/t:\$dff gate/t:\$dff
yosys expose -evert gold/t:sg13g2_slgcp_1 gate/t:sg13g2_slgcp_1
yosys opt_clean
yosys select -assert-none gold/t:*dff* gate/t:*dff* gold/t:sg13g2_slgcp_1 gate/t:sg13g2_slgcp_1
yosys select -assert-none gold/t:*latch* gate/t:*latch* gold/t:\$mem* gate/t:\$mem*

yosys miter -equiv -flatten -make_assert gold gate miter
yosys hierarchy -top miter
yosys stat
yosys write_rtlil $miter_file
