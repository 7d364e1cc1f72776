# ==============================================================================
# Makefile: VSA flow, checks, sign-off and hand-off views
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
CORES     ?= 8
PYTHON    ?= python3
SIGNOFF   ?= signoff
export FLOW_HOME

STAGE      = $(PYTHON) flow/common/stage.py
TILE_MAKE  = $(MAKE) --no-print-directory -f flow/tile/Makefile.inc
TOP_MAKE   = $(MAKE) --no-print-directory -f flow/top/Makefile.inc
FILL_MAKE  = $(MAKE) --no-print-directory -f flow/fill/Makefile.inc

TILE_RESULTS = build/tile/results/ihp-sg13g2/vsa_tile/base
TILE_ECO     = build/tile/results/ihp-sg13g2/vsa_tile/eco
TILE_SIGNED  = build/tile/results/ihp-sg13g2/vsa_tile/fill
TOP_RESULTS  = build/top/results/ihp-sg13g2/vsa_top/base
TOP_SIGNED   = build/top/results/ihp-sg13g2/vsa_top/fill
TILE_KEYS    = build/tile/keys
TOP_KEYS     = build/top/keys

# Inputs of each level's synthesis, and of its later stages. The tile's
# synthesis keys on the RTL files that its config.mk lists, so that an RTL
# change of the top alone leaves the tile's layout as it is.
TILE_RTL     := $(shell sed -n 's|.*$$(PROJECT_ROOT)/\(rtl/[A-Za-z0-9_]*\.sv\).*|\1|p' flow/tile/config.mk)
ifeq ($(strip $(TILE_RTL)),)
$(error no RTL file found in the VERILOG_FILES of flow/tile/config.mk)
endif
TILE_SOURCES = $(TILE_RTL) flow/tile/config.mk constraints/vsa_tile.sdc
TILE_SCRIPTS = flow/tile flow/common constraints/vsa_tile.sdc
TOP_SOURCES  = rtl $(TOP_KEYS)/design_files.txt flow/top/config.mk flow/top/canonicalize.tcl constraints/vsa_top.sdc
TOP_SCRIPTS  = flow/top flow/common constraints/vsa_top.sdc

.PHONY: all test bench formal early-tile early-top check-floorplan model-test antenna-selftest \
        tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-eco tile-fill tile-views \
        top-synth top-floorplan top-place top-cts top-route top-final top-fill \
        views signoff signoff-tile signoff-top own-checks clean

all: views

# ------------------------------------------------------------------------------
# Tile stages
# ------------------------------------------------------------------------------
tile-synth:
	$(STAGE) $(TILE_KEYS)/synth --in $(TILE_SOURCES) --out $(TILE_RESULTS)/1_synth.odb -- \
	  $(TILE_MAKE) tile-run-synth

tile-floorplan: tile-synth
	$(STAGE) $(TILE_KEYS)/floorplan --prev $(TILE_KEYS)/synth --in $(TILE_SCRIPTS) \
	  --out $(TILE_RESULTS)/2_floorplan.odb -- $(TILE_MAKE) tile-run-floorplan

tile-place: tile-floorplan
	$(STAGE) $(TILE_KEYS)/place --prev $(TILE_KEYS)/floorplan \
	  --out $(TILE_RESULTS)/3_place.odb -- $(TILE_MAKE) tile-run-place

tile-cts: tile-place
	$(STAGE) $(TILE_KEYS)/cts --prev $(TILE_KEYS)/place \
	  --out $(TILE_RESULTS)/4_cts.odb -- $(TILE_MAKE) tile-run-cts

tile-route: tile-cts
	$(STAGE) $(TILE_KEYS)/route --prev $(TILE_KEYS)/cts \
	  --out $(TILE_RESULTS)/5_route.odb -- $(TILE_MAKE) tile-run-route

tile-final: tile-route
	$(STAGE) $(TILE_KEYS)/final --prev $(TILE_KEYS)/route \
	  --out $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds -- $(TILE_MAKE) tile-run-final

# Delay cells at the fold-return inputs and a diode on the routed tile
tile-eco: tile-final
	$(STAGE) $(TILE_KEYS)/eco --prev $(TILE_KEYS)/final \
	  --out $(TILE_ECO)/6_final.odb $(TILE_ECO)/6_final.gds -- $(TILE_MAKE) tile-eco

# Metal fill on the routed tile
tile-fill: tile-eco
	$(STAGE) $(TILE_KEYS)/fill --prev $(TILE_KEYS)/eco --in flow/fill \
	  --out $(TILE_SIGNED)/6_final.odb $(TILE_SIGNED)/6_final.gds -- $(FILL_MAKE) tile-fill

tile-views: tile-fill
	$(STAGE) $(TILE_KEYS)/views --prev $(TILE_KEYS)/fill \
	  --out $(TILE_SIGNED)/vsa_tile.lef build/tile/views/vsa_tile_slow.lib -- $(TILE_MAKE) tile-views

# ------------------------------------------------------------------------------
# Top stages
# ------------------------------------------------------------------------------
# The top's synthesis reads the tile as a black box; its later stages read
# the tile's abstract and timing views.
# The top's synthesis reads only the top name and file list of design.json,
# so its bench entries do not rerun the flow.
top-synth:
	@mkdir -p $(TOP_KEYS)
	$(PYTHON) -c 'import json; d = json.load(open("design.json")); print("\n".join([d["top"]] + d["files"]))' \
	  > $(TOP_KEYS)/design_files.txt
	$(STAGE) $(TOP_KEYS)/synth --in $(TOP_SOURCES) --out $(TOP_RESULTS)/1_2_yosys.v -- \
	  $(TOP_MAKE) top-run-synth

top-floorplan: top-synth tile-views
	$(STAGE) $(TOP_KEYS)/floorplan --prev $(TOP_KEYS)/synth $(TILE_KEYS)/views --in $(TOP_SCRIPTS) \
	  --out $(TOP_RESULTS)/2_floorplan.odb -- $(TOP_MAKE) top-run-floorplan

top-place: top-floorplan
	$(STAGE) $(TOP_KEYS)/place --prev $(TOP_KEYS)/floorplan \
	  --out $(TOP_RESULTS)/3_place.odb -- $(TOP_MAKE) top-run-place

top-cts: top-place
	$(STAGE) $(TOP_KEYS)/cts --prev $(TOP_KEYS)/place \
	  --out $(TOP_RESULTS)/4_cts.odb -- $(TOP_MAKE) top-run-cts

top-route: top-cts
	$(STAGE) $(TOP_KEYS)/route --prev $(TOP_KEYS)/cts \
	  --out $(TOP_RESULTS)/5_route.odb -- $(TOP_MAKE) top-run-route

top-final: top-route
	$(STAGE) $(TOP_KEYS)/final --prev $(TOP_KEYS)/route \
	  --out $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds -- $(TOP_MAKE) top-run-final

# Metal fill on the routed top, around the SRAMs and between the tiles
top-fill: top-final
	$(STAGE) $(TOP_KEYS)/fill --prev $(TOP_KEYS)/final --in flow/fill \
	  --out $(TOP_SIGNED)/6_final.odb $(TOP_SIGNED)/6_final.gds -- $(FILL_MAKE) top-fill

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# GDS, abstract LEF, final netlist, and by corner SPEF, Liberty and stand-alone
# SDC of both levels, then each level's views read alone in plain OpenSTA.
# handoff does the same on whatever final databases are present.
HANDOFF      = build/handoff
HANDOFF_MAKE = $(MAKE) --no-print-directory -f flow/handoff/Makefile.inc HANDOFF=$(abspath $(HANDOFF)) \
               TILE_SIGNED=$(abspath $(TILE_SIGNED)) TOP_RESULTS=$(abspath $(TOP_SIGNED)) HANDOFF_THREADS=$(CORES)

.PHONY: handoff pin-tables

views: tile-views top-fill
	$(MAKE) --no-print-directory handoff

# The slack comparison reads build/signoff/LEVEL/report.json, so the views
# follow make signoff. Every shape of each handed-off GDS and every rectangle
# of its abstract must lie inside the abstract's outline.
handoff:
	$(HANDOFF_MAKE) handoff-tile handoff-top handoff-sta
	$(KLAYOUT_PYTHON) scripts/gds_outline.py $(HANDOFF)/vsa_tile.gds vsa_tile $(HANDOFF)/vsa_tile.lef
	$(KLAYOUT_PYTHON) scripts/gds_outline.py $(HANDOFF)/vsa_top.gds vsa_top $(HANDOFF)/vsa_top.lef

# Pin order tables of the documentation, from the hand-off abstracts
pin-tables: views
	$(PYTHON) scripts/pin_order.py tile $(HANDOFF)/vsa_tile.lef doc/pins_tile.rst
	$(PYTHON) scripts/pin_order.py top $(HANDOFF)/vsa_top.lef doc/pins_top.rst

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
model-test:
	$(PYTHON) -m unittest discover -s model

bench:
	$(SIGNOFF) run signoff/vsa_top.toml --only lock,design,bench,coverage,mutants -j $(CORES) --out build/checks/bench

check-floorplan: tile-place
	openroad -no_splash -threads 1 -python -exit scripts/check_floorplan.py tile \
	  $(TILE_RESULTS)/3_place.odb flow/tile/config.mk

early-tile: tile-place
	$(SIGNOFF) run signoff/vsa_tile.toml --early $(TILE_RESULTS)/3_place.odb -j $(CORES) --out build/checks/early_tile

early-top: top-synth
	$(SIGNOFF) run signoff/vsa_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(CORES) --out build/checks/early_top

# The strict antenna check (scripts/antenna_strict.py) on three generated
# layouts, one that passes and two that must fail
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

antenna-selftest:
	$(KLAYOUT_PYTHON) tests/antenna/selftest.py build/checks/antenna_selftest

# Module-level proofs of two mutants that the sign-off's proof leaves open,
# about 15 minutes on two threads, outside continuous integration
formal:
	tests/formal/run.sh

# Continuous integration: function, constraints, the antenna check's own
# test, and the tile through placement
test: model-test antenna-selftest bench early-top check-floorplan early-tile

# ------------------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ------------------------------------------------------------------------------
include scripts/checks.mk

signoff-tile: tile-views
	$(SIGNOFF) run signoff/vsa_tile.toml -j $(CORES)

signoff-top: top-fill signoff-tile
	$(SIGNOFF) run signoff/vsa_top.toml -j $(CORES)

# The own checks run one thread each and write folders of their own, so
# CHECK_JOBS of them run side by side.
CHECK_JOBS ?= 4

own-checks: signoff-top
	$(MAKE) --no-print-directory -j $(CHECK_JOBS) checks

signoff: signoff-tile signoff-top own-checks

clean:
	rm -rf build/tile build/top build/checks build/handoff
