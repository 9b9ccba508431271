# Sado-RTI build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= build
BUILD_ROOT := $(abspath $(BUILD))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

RTL_COMMON ?= $(PROJECT_ROOT)/rtl/common
RTL_TILE ?= $(PROJECT_ROOT)/rtl/tile
RTL_TOP ?= $(PROJECT_ROOT)/rtl/top

# Keep DFFHQx4 out of synthesis, so that every flop maps to a DFFHQN flop with a scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PYTHON_EXE ?= /opt/eda/bin/python3

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# ORFS for one level, with its results in the level's build folder
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) BUILD_ROOT=$(BUILD_ROOT) \
	RTL_COMMON=$(RTL_COMMON) RTL_TILE=$(RTL_TILE) RTL_TOP=$(RTL_TOP) \
	RESULTS_DIR=$(BUILD_ROOT)/$(1) LOG_DIR=$(BUILD_ROOT)/$(1)/logs \
	REPORTS_DIR=$(BUILD_ROOT)/$(1)/reports OBJECTS_DIR=$(BUILD_ROOT)/$(1)/objects \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'

# Run a stage only when the hash of its inputs, its settings and the stage before it has changed
# Arguments: level, stage, stage before, input files, commands.
define stage
	@mkdir -p $(BUILD_ROOT)/$(1)/stamps $(BUILD_ROOT)/$(1)/logs
	@key=$$({ cat $(if $(3),$(BUILD_ROOT)/$(1)/stamps/$(3)) /dev/null; \
		for file in $(sort $(4)); do echo "$$file"; cat "$$file"; done; \
		echo '$(DONT_USE) $(NUM_CORES)'; } | sha256sum | cut -d' ' -f1); \
	stamp=$(BUILD_ROOT)/$(1)/stamps/$(2); \
	if [ "$$key" = "$$(cat $$stamp 2>/dev/null)" ]; then echo "$(1) $(2): up to date"; exit 0; fi; \
	rm -f $$stamp; \
	echo "$(1) $(2): running"; \
	( $(5) ) || { echo "$(1) $(2): failed"; exit 1; }; \
	echo "$$key" > $$stamp; \
	echo "$(1) $(2): done"
endef

# Hold a level's database to the floorplan and scan targets, and its constraints in each mode
check_floorplan = $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl \
	RUN_LOG_NAME_STEM=check_floorplan CHECK_LEVEL=$(1) CHECK_ODB=$(BUILD_ROOT)/$(1)/$(2).odb \
	CHECK_TILE_ODB=$(BUILD_ROOT)/tile/3_place.odb
check_constraints = $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_constraints.tcl \
	RUN_LOG_NAME_STEM=check_constraints_$(3) CHECK_ODB=$(BUILD_ROOT)/$(1)/$(2).odb \
	CHECK_SDC=$(PROJECT_ROOT)/constraints/$(1)_$(3).sdc

TILE_RTL = $(wildcard $(RTL_COMMON)/*.sv) $(wildcard $(RTL_TILE)/*.sv)
TOP_RTL = $(wildcard $(RTL_COMMON)/*.sv) $(wildcard $(RTL_TOP)/*.sv)
FLOORPLAN_FLOW = flow/common/scan_swap.tcl
PLACE_FLOW = flow/common/supplies.tcl

# Tile
.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-abstract tile-cts check-tile

tile-synth:
	$(call stage,tile,synth,,$(TILE_RTL) flow/tile/config.mk flow/tile/synth.mk constraints/tile_func.sdc,\
		$(call orfs,tile) do-yosys-canonicalize do-yosys do-1_synth)

tile-floorplan: tile-synth
	$(call stage,tile,floorplan,synth,flow/tile/floorplan.mk flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl $(FLOORPLAN_FLOW) constraints/tile_func.sdc,\
		cp constraints/tile_func.sdc $(BUILD_ROOT)/tile/1_synth.sdc && $(call orfs,tile) do-floorplan)

tile-global-place: tile-floorplan
	$(call stage,tile,global-place,floorplan,flow/tile/place.mk $(PLACE_FLOW),\
		$(call orfs,tile) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

tile-place: tile-global-place
	$(call stage,tile,place,global-place,flow/tile/place.mk $(PLACE_FLOW),\
		$(call orfs,tile) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

tile-cts: tile-place
	$(call stage,tile,cts,place,flow/tile/clock.mk flow/tile/clock.tcl,\
		$(call orfs,tile) do-cts)

# Write each corner's view in a session of its own, since a session with both corners gives every view the slow clock to output
tile-abstract: tile-place
	$(call stage,tile,abstract,place,flow/common/abstract.tcl,\
		$(call orfs,tile) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow ABSTRACT_SOURCE=3_place && \
		$(call orfs,tile) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast ABSTRACT_SOURCE=3_place)

check-tile: tile-place
	$(call check_floorplan,tile,3_place)
	$(call check_constraints,tile,3_place,func)
	$(call check_constraints,tile,3_place,shift)

# Top
.PHONY: top-synth top-floorplan top-global-place top-place check-top

TOP_VIEWS = $(BUILD_ROOT)/tile/stamps/abstract

top-synth: tile-abstract
	$(call stage,top,synth,,$(TOP_RTL) $(TOP_VIEWS) flow/top/config.mk flow/top/synth.mk constraints/top_func.sdc,\
		$(call orfs,top) do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call stage,top,floorplan,synth,flow/top/floorplan.mk flow/top/floorplan.tcl flow/top/pins.tcl flow/top/macros.tcl flow/top/pdn.tcl $(FLOORPLAN_FLOW) constraints/top_func.sdc,\
		cp constraints/top_func.sdc $(BUILD_ROOT)/top/1_synth.sdc && $(call orfs,top) do-floorplan)

top-global-place: top-floorplan
	$(call stage,top,global-place,floorplan,flow/top/place.mk $(PLACE_FLOW),\
		$(call orfs,top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

top-place: top-global-place
	$(call stage,top,place,global-place,flow/top/place.mk $(PLACE_FLOW),\
		$(call orfs,top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

check-top: top-place
	$(call check_floorplan,top,3_place)
	$(call check_constraints,top,3_place,func)
	$(call check_constraints,top,3_place,shift)

# Continuous integration: the tile through global placement, held to its floorplan and constraints
.PHONY: ci-flow
ci-flow: tile-global-place
	$(call check_floorplan,tile,3_3_place_gp)
	$(call check_constraints,tile,3_3_place_gp,func)
	$(call check_constraints,tile,3_3_place_gp,shift)

.PHONY: help
help:
	@echo "Targets: tile-synth tile-floorplan tile-global-place tile-place tile-abstract tile-cts check-tile"
	@echo "         top-synth top-floorplan top-global-place top-place check-top ci-flow"
	@echo "Settings: BUILD=$(BUILD) NUM_CORES=$(NUM_CORES)"

# Project tests
.PHONY: test
test:
	python3 -m pytest -q model

# Placement pictures
.PHONY: pictures
pictures:
	mkdir -p $(BUILD_ROOT)/pictures runs/pictures
	PICTURE_ODB=$(BUILD_ROOT)/tile/3_place.odb PICTURE_DEF=$(BUILD_ROOT)/pictures/tile.def openroad -no_splash -exit scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py --def $(BUILD_ROOT)/pictures/tile.def --png runs/pictures/tile_place.png --width 420
	PICTURE_ODB=$(BUILD_ROOT)/top/3_place.odb PICTURE_DEF=$(BUILD_ROOT)/pictures/top.def openroad -no_splash -exit scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py --def $(BUILD_ROOT)/pictures/top.def --lef $(BUILD_ROOT)/tile/sado_tile.lef --png runs/pictures/top_place.png --width 800
