# ==============================================================================
# vsa_top.toml: sign-off configuration of the top level
# ==============================================================================
include = "signoff/vsa_top.limits.toml"
design  = "design.json"
patience = 4

# Each may be set on the command line (-D top_results=...) to sign off a
# trial run from another build folder.
[vars]
top_results  = "build/top/results/ihp-sg13g2/vsa_top/base"
tile_results = "build/tile/results/ihp-sg13g2/vsa_tile/eco"
tile_views   = "build/tile/views"

[files]
synth = "$top_results/1_2_yosys.v"
odb   = "$top_results/6_final.odb"
gds   = "$top_results/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vsa_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsa_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "vsa_tile"
lef  = "$tile_results/vsa_tile.lef"
gds  = "$tile_results/6_final.gds"
lib  = { slow = "$tile_views/vsa_tile_slow.lib", typical = "$tile_views/vsa_tile_typ.lib", fast = "$tile_views/vsa_tile_fast.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports with outputs tied low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["res_data[5]", "res_data[13]", "res_data[21]", "res_data[29]", "res_data[37]", "res_data[45]", "res_data[53]", "res_data[61]"]
reason = "bit 5 of every residue slot is reserved and ignored, as the interface specification states"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage_q", "u_core_watch.stage_q"]
modes  = ["func"]
reason = "core reset, released through two-stage synchronizers in clk and, for the register side's view of it, in reg_clk"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_port_reset.stage_q"]
modes  = ["func"]
reason = "register-port reset, released through a two-stage synchronizer in reg_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_tile_*.rst_port_n_in"]
modes  = ["func"]
reason = "the port reset reaches the tiles only as the test-mode bypass of their release stages and as a feedthrough to the next tile; with test_mode at 0 each tile's reset multiplexer selects its release chain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in shift test_mode takes every asynchronous reset straight from its port, bypassing the synchronizers and the tiles' release stages; the port resets are held inactive while chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req_level", "u_regs.ack_level"]
reason = "four-phase request and acknowledge levels of the register port, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_addr", "u_regs.hold_write", "u_regs.hold_wdata"]
reason = "address, write flag and write data are held from the request's rising edge until its acknowledge, and the core uses them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata_hold"]
reason = "read data is held in the core from the access until the next request, and the register side takes it only after the synchronized acknowledge"
