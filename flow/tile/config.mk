# ==============================================================================
# config.mk
# Flow settings of the hardened tile
# ==============================================================================

export PROJECT_ROOT     ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TILE_FLOW_DIR     = $(PROJECT_ROOT)/flow/tile

export PLATFORM          = ihp-sg13g2
export DESIGN_NAME       = vsa_tile
export DESIGN_NICKNAME   = vsa_tile

export NUM_CORES         = 6
export OR_SEED           = 17

export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The flow reads the merged mode; sign-off reads func and shift. The clock
# tree step reads the file again under TILE_SDC_FILE, since SDC_FILE is
# unset by then.
export SIGNOFF_MODE      = merged
export SDC_FILE          = $(PROJECT_ROOT)/constraints/vsa_tile.sdc
export TILE_SDC_FILE     = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export VERILOG_FILES     = $(PROJECT_ROOT)/rtl/vsa_pkg.sv \
                           $(PROJECT_ROOT)/rtl/vsa_clock_gate.sv \
                           $(PROJECT_ROOT)/rtl/vsa_reset_sync.sv \
                           $(PROJECT_ROOT)/rtl/vsa_pe.sv \
                           $(PROJECT_ROOT)/rtl/vsa_tile.sv

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Given here because the SDC computes its period for each mode.
export ABC_CLOCK_PERIOD_IN_PS = 8510

# ABC maps with the slow corner's delays.
export LIB_FILES         = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline fixed at RTL freeze (specification, outline at RTL freeze): a core
# of 1,265 sites by 231 rows (607.2 x 873.18 um), which the placed cell area
# of 307,512 um2 fills to 58%.
export DIE_AREA          = 0 0 616.80 880.74
export CORE_AREA         = 4.8 3.78 612.0 876.96

export MAKE_TRACKS       = $(TILE_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL     = $(TILE_FLOW_DIR)/fastroute.tcl

export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export PDN_TCL            = $(TILE_FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Ports are buffered in the floorplan hook, where their buffers join the
# placement regions. Timing-driven global placement would strip them again
# (remove_buffers), so setup is repaired after repair_design instead.
export DONT_BUFFER_PORTS     = 1
export GPL_TIMING_DRIVEN     = 0
export PLACE_DENSITY         = 0.66
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/place.tcl
export POST_RESIZE_TCL       = $(TILE_FLOW_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/place_check.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The library's fanout limit of 8 binds the leaves of the tree too. The
# builder is given the arguments whole, so that each level of the tree gets
# its own buffer: sg13g2_buf_4 drives a leaf of up to eight clock pins within
# 150 um, and sg13g2_buf_8 the trunk and branches. With sg13g2_buf_16 on
# every level the tree drew 4.6 mW of the tile's 8.6 mW (release 1.1). The
# dummy loads that balanced the branches are left out, since the branch
# delays are balanced with buffers.
export CTS_ARGS = -sink_clustering_enable \
                  -sink_clustering_size         8 \
                  -sink_clustering_max_diameter 150 \
                  -distance_between_buffers     150 \
                  -buf_list                     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
                  -root_buf                     sg13g2_buf_8 \
                  -tree_buf                     sg13g2_buf_8 \
                  -sink_clustering_buffer       sg13g2_buf_4 \
                  -dont_use_dummy_load \
                  -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/post_cts.tcl

# Sign-off reads hold at the fast corner about 0.03 ns below the margin that
# the flow repairs to. Setup is repaired 0.1 ns past zero after the tree and
# at global route, because the antenna diodes added after the repair at
# global route cost about that much. A margin of 0.3 ns cost 344 cells and
# was needed by one family of paths only, which the constraints now time
# later in the flow (run tile-r16).
export HOLD_SLACK_MARGIN      = 0.06
export SETUP_SLACK_MARGIN     = 0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Diodes at the ports before global routing; the flow then repairs antennas
# after global and after detailed routing.
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/antenna.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# No decap cells among the fillers
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
