SHELL = /bin/bash
TILE = $(MAKE) --no-print-directory -f flow/common/stages.mk LEVEL=oitc_tile
TILE_BUILD = build/oitc_tile
TILE_STAGES = synth floorplan pins grid scan gplace stitch place cts straps grt route eco final gds views views-placed

.PHONY: all ci ci-flow ci-top-synth model model-test bench function signoff
.PHONY: $(TILE_STAGES:%=tile-%) tile-check tile-floorplan-check tile-slvt tile-early

all: tile-place

# tile flow, one target a stage; each stage reruns when its inputs change
$(TILE_STAGES:%=tile-%):
	$(TILE) $(@:tile-%=%)

# tile checks on the placed database
tile-check: tile-place
	$(TILE) check-8_place

tile-floorplan-check: tile-place
	python3 scripts/check_floorplan.py flow/oitc_tile/targets.toml $(TILE_BUILD)/8_place.odb

tile-slvt: tile-place
	python3 scripts/slvt_share.py $(TILE_BUILD)/8_place.odb

tile-early: tile-place
	signoff run signoff/oitc_tile.toml --early $(TILE_BUILD)/8_place.odb --out build/signoff_early_tile

# CI: the tile through global placement and the scan stitch, then its constraints, endpoints, macros,
# supplies, floorplan targets and SLVT share
ci-flow:
	$(TILE) stitch check-7_stitch
	python3 scripts/check_floorplan.py flow/oitc_tile/targets.toml $(TILE_BUILD)/7_stitch.odb
	python3 scripts/slvt_share.py $(TILE_BUILD)/7_stitch.odb

# top level: its stages and checks come from its own file
-include flow/oitc_top/top.mk
include flow/handoff.mk

# models outside CI: the Murphi models of the hazard pipeline and the register handshake
model:
	bash formal/run_models.sh

# the reference model's tests and the testbench on the RTL
model-test:
	python3 -m pytest -q model/tests
	python3 model/gen_vectors.py --check

bench:
	signoff run signoff/oitc_top.toml --only lock,design,bench --out build/signoff_bench

# function checks at both levels, as CI runs them
function:
	signoff run signoff/oitc_top.toml --only lock,design,bench,coverage,mutants --out build/signoff_function_top
	signoff run signoff/oitc_tile.toml --only lock,design,bench --out build/signoff_function_tile

# every check at every level, on what the flow has built so far: the tile's sign-off and the own checks
# that read the tile or the RTL run beside the top's flow, the top's scan shift beside its sign-off
# (scripts/signoff_all.sh). Every step runs even after a failure, and the target fails if any step did.
signoff: tile-views tile-gds
	MAKE="$(MAKE)" bash scripts/signoff_all.sh

# continuous integration: each step runs, and the summary line counts them
ci:
	bash scripts/ci.sh

# CI's synthesis of the top reads the placed tile's views in a folder of its own, so that CI never routes the tile
CI_TOP_BUILD = build/ci/oitc_top

ci-top-synth: tile-views-placed
	$(TOP) synth B=$(CI_TOP_BUILD) TILE_LEF=$(TILE_BUILD)/oitc_tile_placed.lef \
	  TILE_LIB_SLOW=$(TILE_BUILD)/oitc_tile_placed_slow.lib TILE_LIB_FAST=$(TILE_BUILD)/oitc_tile_placed_fast.lib

# own checks: a pattern shifted through every scan chain of a database or netlist (a top takes its tile's as
# SCAN_TILE, else the tile's RTL), and no unknown control output after reset in the RTL
SCAN_DB ?= $(TILE_BUILD)/7_stitch.odb
SCAN_TILE ?=

.PHONY: scan-shift reset-four-state tile-layers3

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_DB) $(if $(SCAN_TILE),--tile $(SCAN_TILE))

reset-four-state:
	bash scripts/reset_four_state.sh build/own_checks/reset_four_state

# the tile built with LAYERS = 3, which the sign-off bench cannot hold: its record words
tile-layers3:
	bash scripts/tile_layers3.sh build/own_checks/tile_layers3

# the project's own checks on sign-off's outputs: flat timing, the tile's reserved M6 bands and IR drop per tile instance
.PHONY: flat-timing flat-netlists check-m6-bands ir-report

SIGNOFF_TOP_OUT ?= build/signoff/oitc_top
SIGNOFF_TILE_OUT ?= build/signoff/oitc_tile
FLAT_TOP_NETLIST ?= $(SIGNOFF_TOP_OUT)/layout/final.v
FLAT_TILE_NETLIST ?= $(SIGNOFF_TILE_OUT)/layout/final.v
FLAT_TOP_PARASITICS ?= $(SIGNOFF_TOP_OUT)/parasitics
FLAT_TILE_PARASITICS ?= $(SIGNOFF_TILE_OUT)/parasitics
FLAT_CLOCKS ?= propagated
FLAT_OUT ?= build/flat/signoff

# every mode at the slow and fast corners, one sta session each, two at a time
flat-timing:
	python3 scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --tile-netlist $(FLAT_TILE_NETLIST) \
	  --top-parasitics $(FLAT_TOP_PARASITICS) --tile-parasitics $(FLAT_TILE_PARASITICS) --clocks $(FLAT_CLOCKS) --out $(FLAT_OUT)

# netlists of the placed levels, for flat timing before routing (no parasitics, ideal clocks)
flat-netlists:
	IN_DB=$(TILE_BUILD)/8_place.odb OUT_V=build/flat/placed/oitc_tile.v openroad -no_init -no_splash -exit -threads 2 scripts/write_netlist.tcl
	IN_DB=$(TOP_BUILD)/8_place.odb OUT_V=build/flat/placed/oitc_top.v openroad -no_init -no_splash -exit -threads 2 scripts/write_netlist.tcl

M6_DATABASE ?= $(SIGNOFF_TILE_OUT)/layout/final.odb

check-m6-bands:
	python3 scripts/check_m6_bands.py $(M6_DATABASE) --settings flow/oitc_tile/settings.mk

# IR_TOP names the top's ir folder, such as build/oitc_top/ir_before with IR_NAME=before
IR_TOP ?= $(SIGNOFF_TOP_OUT)/ir
IR_TILE ?= $(SIGNOFF_TILE_OUT)/ir
IR_TOP_DATABASE ?= $(SIGNOFF_TOP_OUT)/layout/final.odb
IR_NAME ?= virus

ir-report:
	$${PYTHON_EXE:-python3} scripts/ir_report.py $(IR_TOP) $(IR_TILE) --top-odb $(IR_TOP_DATABASE) --name $(IR_NAME) --out build/ir_report

# the tile's own static drop maps at the virus power, on a placed or routed database, such as
# make tile-ir-map TILE_IR_DB=build/oitc_tile/9_cts.odb TILE_IR_NAME=before
TILE_IR_DB ?= $(TILE_BUILD)/13_final.odb
TILE_IR_NAME ?= final
.PHONY: tile-ir-map
tile-ir-map:
	python3 scripts/tile_ir_map.py $(TILE_IR_DB) --out build/tile_ir/$(TILE_IR_NAME) --name $(TILE_IR_NAME)
