# ==============================================================================
# checks.mk
# Project checks beside the sign-off command
# ==============================================================================

PYTHON         ?= python3
OPENROAD_CHECK ?= openroad -no_splash -threads 1
STA_CHECK      ?= sta -no_splash -threads 1

CHECK_WORK     ?= build/scripts
# Names of their own, since the project Makefile's TILE_RESULTS is the
# tile's base variant and the checks judge the fill variants that are signed off
CHECK_TILE_RESULTS ?= build/tile/results/ihp-sg13g2/vsa_tile/fill
CHECK_TOP_RESULTS  ?= build/top/results/ihp-sg13g2/vsa_top/fill

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

TILE_ODB          ?= $(CHECK_TILE_RESULTS)/6_final.odb
TOP_ODB           ?= $(CHECK_TOP_RESULTS)/6_final.odb
TOP_PLACED_ODB    ?= build/top/results/ihp-sg13g2/vsa_top/base/3_place.odb
TILE_PLACED_ODB   ?= build/tile/results/ihp-sg13g2/vsa_tile/base/3_place.odb
TILE_SCAN_NETLIST ?= $(CHECK_TILE_RESULTS)/6_final.v
TOP_SCAN_NETLIST  ?= $(CHECK_TOP_RESULTS)/6_final.v
TILE_GDS          ?= $(CHECK_TILE_RESULTS)/6_final.gds
TOP_GDS           ?= $(CHECK_TOP_RESULTS)/6_final.gds
# The outline that each abstract declares: the tile's own abstract, and the
# top's die area, which flow/handoff/abstract.tcl writes as its SIZE
TILE_OUTLINE      ?= $(CHECK_TILE_RESULTS)/vsa_tile.lef
TOP_OUTLINE       ?= $(CHECK_TOP_RESULTS)/6_final.def
# A Python with KLayout's module
KLAYOUT_PYTHON    ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Flat timing reads the sign-off run's netlists with the parasitics that it
# extracts from them for each corner, so that every net name matches.
TILE_SIGNOFF_OUT  ?= build/signoff/vsa_tile
TOP_SIGNOFF_OUT   ?= build/signoff/vsa_top
TILE_NETLIST      ?= $(TILE_SIGNOFF_OUT)/layout/final.v
TOP_NETLIST       ?= $(TOP_SIGNOFF_OUT)/layout/final.v
TILE_SPEF_slow    ?= $(TILE_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
TILE_SPEF_fast    ?= $(TILE_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
TOP_SPEF_slow     ?= $(TOP_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
TOP_SPEF_fast     ?= $(TOP_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

TOP_SDC_func      ?= constraints/vsa_top_func.sdc
TOP_SDC_shift     ?= constraints/vsa_top_shift.sdc

CHECK_MODES       ?= func shift
CHECK_CORNERS     ?= slow fast

flat_env = FLAT_CORNER=$(2) FLAT_MODE=$(1) FLAT_SDC=$(TOP_SDC_$(1)) \
           FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TOP_SPEF=$(TOP_SPEF_$(2)) \
           FLAT_TILE_NETLIST=$(TILE_NETLIST) FLAT_TILE_SPEF=$(TILE_SPEF_$(2))

.PHONY: checks check-four-state check-scan check-flat-timing check-clock-tree \
        check-hold-area check-channels check-floorplans check-cells check-outline check-spares \
        check-fill-timing check-antenna

checks: check-four-state check-scan check-flat-timing check-clock-tree check-hold-area check-channels \
        check-floorplans check-cells check-outline check-spares check-fill-timing check-antenna

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

check-four-state:
	scripts/four_state.sh rtl $(CHECK_WORK)/four_state

check-scan:
	@status=0; \
	$(PYTHON) scripts/scan_shift.py tile $(TILE_SCAN_NETLIST) --work $(CHECK_WORK)/scan_shift || status=1; \
	$(PYTHON) scripts/scan_shift.py top $(TOP_SCAN_NETLIST) $(TILE_SCAN_NETLIST) --work $(CHECK_WORK)/scan_shift || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Flat timing and clock tree, one session a mode and corner
# ------------------------------------------------------------------------------

check-flat-timing:
	@mkdir -p $(CHECK_WORK)/flat_timing; status=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
	$(call flat_env,$(mode),$(corner)) FLAT_REPORT=$(CHECK_WORK)/flat_timing/$(mode)_$(corner).rpt \
	  $(STA_CHECK) -exit scripts/flat_timing.tcl >$(CHECK_WORK)/flat_timing/$(mode)_$(corner).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL| )' $(CHECK_WORK)/flat_timing/$(mode)_$(corner).log || \
	  { echo "FAIL flat_timing $(mode) $(corner): no verdict, see $(CHECK_WORK)/flat_timing/$(mode)_$(corner).log"; status=1; };)) \
	exit $$status

# Sign-off's extraction reads no fill: each level again with its fill
# grounded, against sign-off's own figures (scripts/fill_effect.py)
FILL_JOBS ?= 2

check-fill-timing:
	@mkdir -p $(CHECK_WORK)/fill_effect; status=0; \
	$(PYTHON) scripts/fill_effect.py tile --odb $(TILE_ODB) --signoff $(TILE_SIGNOFF_OUT)/report.json \
	  --work $(CHECK_WORK)/fill_effect/tile --jobs $(FILL_JOBS) >$(CHECK_WORK)/fill_effect/tile.log 2>&1 || status=1; \
	$(PYTHON) scripts/fill_effect.py top --odb $(TOP_ODB) --signoff $(TOP_SIGNOFF_OUT)/report.json \
	  --tile-odb $(TILE_ODB) --tile-views build/tile/views --top-netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST) \
	  --work $(CHECK_WORK)/fill_effect/top --jobs $(FILL_JOBS) >$(CHECK_WORK)/fill_effect/top.log 2>&1 || status=1; \
	for level in tile top; do \
	  grep -E '^(PASS|FAIL)' $(CHECK_WORK)/fill_effect/$$level.log || \
	    { echo "FAIL fill_effect $$level: no verdict, see $(CHECK_WORK)/fill_effect/$$level.log"; status=1; }; \
	done; \
	exit $$status

check-clock-tree:
	@mkdir -p $(CHECK_WORK)/clock_tree; status=0; \
	$(foreach corner,$(CHECK_CORNERS), \
	$(call flat_env,func,$(corner)) \
	  $(STA_CHECK) -exit scripts/clock_tree.tcl >$(CHECK_WORK)/clock_tree/$(corner).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL| )' $(CHECK_WORK)/clock_tree/$(corner).log || \
	  { echo "FAIL clock_tree $(corner): no verdict, see $(CHECK_WORK)/clock_tree/$(corner).log"; status=1; };) \
	exit $$status

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

check-hold-area:
	@mkdir -p $(CHECK_WORK)/hold_area; status=0; \
	$(foreach level,tile top, \
	$(OPENROAD_CHECK) -python -exit scripts/hold_area.py $(level) \
	  $(if $(filter tile,$(level)),$(TILE_ODB),$(TOP_ODB)) >$(CHECK_WORK)/hold_area/$(level).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(CHECK_WORK)/hold_area/$(level).log || \
	  { echo "FAIL hold_area $(level): no verdict, see $(CHECK_WORK)/hold_area/$(level).log"; status=1; };) \
	exit $$status

check-channels:
	@mkdir -p $(CHECK_WORK)/channels; status=0; \
	$(OPENROAD_CHECK) -python -exit scripts/channel_crossing.py $(TOP_ODB) >$(CHECK_WORK)/channels/top.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL| )' $(CHECK_WORK)/channels/top.log || \
	  { echo "FAIL channel_crossing: no verdict, see $(CHECK_WORK)/channels/top.log"; status=1; }; \
	exit $$status

# Utilization, pins, keep-outs and chains of each placed level
check-floorplans:
	@mkdir -p $(CHECK_WORK)/floorplan; status=0; \
	$(foreach level,tile top, \
	$(OPENROAD_CHECK) -python -exit scripts/check_floorplan.py $(level) \
	  $(if $(filter tile,$(level)),$(TILE_PLACED_ODB),$(TOP_PLACED_ODB)) flow/$(level)/config.mk \
	  >$(CHECK_WORK)/floorplan/$(level).log 2>&1 || status=1; \
	grep -E '^(ok|FAIL|$(level):)' $(CHECK_WORK)/floorplan/$(level).log || \
	  { echo "FAIL check_floorplan $(level): no verdict, see $(CHECK_WORK)/floorplan/$(level).log"; status=1; };) \
	exit $$status

# Placed cells of each level, reported beside the estimate
check-cells:
	@mkdir -p $(CHECK_WORK)/cells; status=0; \
	$(OPENROAD_CHECK) -python -exit scripts/cell_count.py $(TILE_ODB) $(TOP_ODB) \
	  >$(CHECK_WORK)/cells/cells.log 2>&1 || status=1; \
	grep -E '^(cells|PASS|FAIL)' $(CHECK_WORK)/cells/cells.log || \
	  { echo "FAIL cell_count: no figures, see $(CHECK_WORK)/cells/cells.log"; status=1; }; \
	exit $$status

# Spare groups of each level: whole, tied, unloaded, dont_touch and in reach
check-spares:
	@mkdir -p $(CHECK_WORK)/spares; status=0; \
	$(foreach level,tile top, \
	$(OPENROAD_CHECK) -python -exit scripts/spares.py $(level) \
	  $(if $(filter tile,$(level)),$(TILE_ODB),$(TOP_ODB)) $(CHECK_WORK)/spares/$(level).txt \
	  >$(CHECK_WORK)/spares/$(level).log 2>&1 || status=1; \
	grep -E '^(spares|PASS|FAIL| )' $(CHECK_WORK)/spares/$(level).log || \
	  { echo "FAIL spares $(level): no verdict, see $(CHECK_WORK)/spares/$(level).log"; status=1; };) \
	exit $$status

# Every shape of each level's final GDS inside the outline of its abstract
check-outline:
	@mkdir -p $(CHECK_WORK)/outline; status=0; \
	$(KLAYOUT_PYTHON) scripts/gds_outline.py $(TILE_GDS) vsa_tile $(TILE_OUTLINE) \
	  >$(CHECK_WORK)/outline/tile.log 2>&1 || status=1; \
	$(KLAYOUT_PYTHON) scripts/gds_outline.py $(TOP_GDS) vsa_top $(TOP_OUTLINE) \
	  >$(CHECK_WORK)/outline/top.log 2>&1 || status=1; \
	for level in tile top; do \
	  grep -E 'gds_outline: (PASS|FAIL|layer)' $(CHECK_WORK)/outline/$$level.log || \
	    { echo "FAIL gds_outline $$level: no verdict, see $(CHECK_WORK)/outline/$$level.log"; status=1; }; \
	done; \
	exit $$status

# Antenna ratios of each level's final GDS with the metal, gates and diodes
# inside the SRAMs and tiles, a diode or driver counting only from the metal
# that joins it (scripts/antenna_strict.py). The top takes about half an
# hour on ANTENNA_THREADS threads.
ANTENNA_THREADS ?= 4

check-antenna:
	@mkdir -p $(CHECK_WORK)/antenna; status=0; \
	$(KLAYOUT_PYTHON) scripts/antenna_strict.py $(TILE_GDS) vsa_tile $(CHECK_WORK)/antenna/tile \
	  --threads $(ANTENNA_THREADS) >$(CHECK_WORK)/antenna/tile.log 2>&1 || status=1; \
	$(KLAYOUT_PYTHON) scripts/antenna_strict.py $(TOP_GDS) vsa_top $(CHECK_WORK)/antenna/top \
	  --threads $(ANTENNA_THREADS) >$(CHECK_WORK)/antenna/top.log 2>&1 || status=1; \
	for level in tile top; do \
	  grep -E 'antenna_strict: (PASS|FAIL)|^  Ant' $(CHECK_WORK)/antenna/$$level.log || \
	    { echo "FAIL antenna_strict $$level: no verdict, see $(CHECK_WORK)/antenna/$$level.log"; status=1; }; \
	done; \
	exit $$status
