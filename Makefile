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
# Inputs are named relative to the checkout or the build folder, so that a build reached by another path keeps its keys.
# Arguments: level, stage, stage before, input files, commands.
define stage
	@mkdir -p $(BUILD_ROOT)/$(1)/stamps $(BUILD_ROOT)/$(1)/logs
	@key=$$({ cat $(if $(3),$(BUILD_ROOT)/$(1)/stamps/$(3)) /dev/null; \
		for file in $(sort $(4)); do name=$${file#$(BUILD_ROOT)/}; echo "$${name#$(PROJECT_ROOT)/}"; cat "$$file"; done; \
		echo '$(DONT_USE) $(NUM_CORES)'; } | sha256sum | cut -d' ' -f1); \
	stamp=$(BUILD_ROOT)/$(1)/stamps/$(2); \
	if [ "$$key" = "$$(cat $$stamp 2>/dev/null)" ]; then echo "$(1) $(2): up to date"; exit 0; fi; \
	rm -f $$stamp; \
	echo "$(1) $(2): running"; \
	( $(5) ) || { echo "$(1) $(2): failed"; exit 1; }; \
	echo "$$key" > $$stamp; \
	echo "$(1) $(2): done"
endef

# Run flow steps of one level by hand, without stage keys (make orfs LEVEL=top STEPS=do-floorplan)
.PHONY: orfs
orfs:
	$(call orfs,$(LEVEL)) $(STEPS)

# Hold a level's database to the floorplan and scan targets, and its constraints in each mode
check_floorplan = $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl \
	RUN_LOG_NAME_STEM=check_floorplan CHECK_LEVEL=$(1) CHECK_ODB=$(BUILD_ROOT)/$(1)/$(2).odb \
	CHECK_TILE_ODB=$(BUILD_ROOT)/tile/3_place.odb
# Utilization alone on the routed databases, each tile counted with its routed cells
check_utilization = $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl \
	RUN_LOG_NAME_STEM=check_utilization CHECK_LEVEL=$(1) CHECK_ODB=$(BUILD_ROOT)/$(1)/6_final.odb \
	CHECK_TILE_ODB=$(BUILD_ROOT)/tile/6_final.odb CHECK_UTILIZATION_ONLY=1
check_constraints = $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_constraints.tcl \
	RUN_LOG_NAME_STEM=check_constraints_$(3) CHECK_ODB=$(BUILD_ROOT)/$(1)/$(2).odb \
	CHECK_SDC=$(PROJECT_ROOT)/constraints/$(1)_$(3).sdc

TILE_RTL = $(wildcard $(RTL_COMMON)/*.sv) $(wildcard $(RTL_TILE)/*.sv)
TOP_RTL = $(wildcard $(RTL_COMMON)/*.sv) $(wildcard $(RTL_TOP)/*.sv)
FLOORPLAN_FLOW = flow/common/scan_swap.tcl
PLACE_FLOW = flow/common/supplies.tcl flow/common/free_held_ports.tcl

# Tile
.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-cts check-tile
.PHONY: tile-grt tile-route tile-eco tile-final tile-views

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
	$(call stage,tile,place,global-place,flow/tile/place.mk flow/tile/clone.tcl $(PLACE_FLOW),\
		$(call orfs,tile) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

tile-cts: tile-place
	$(call stage,tile,cts,place,flow/tile/clock.mk flow/tile/clock.tcl flow/tile/clock_prepare.tcl flow/tile/scan.tcl flow/common/scan_stitch.tcl flow/common/repair_held_nets.tcl flow/common/free_held_ports.tcl,\
		$(call orfs,tile) do-cts)

tile-grt: tile-cts
	$(call stage,tile,grt,cts,flow/tile/route.mk flow/tile/route.tcl,\
		$(call orfs,tile) do-5_1_grt)

tile-route: tile-grt
	$(call stage,tile,route,grt,,\
		$(call orfs,tile) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Balance the routed clock tree by the flavours of clock gates and their root buffers (flow/tile/clock_eco.tcl):
# the slow functional session chooses the swaps, flow/common/eco_swap.tcl makes them on the routed database as
# read, and a session in each corner and mode checks them. The stage rewrites 5_route.odb, starting from the route
# stage's copy.
TILE_ROUTE = $(BUILD_ROOT)/tile/5_route
TILE_CLOCK_SWAPS = $(BUILD_ROOT)/tile/objects/5_4_clock_eco_swaps.txt
tile_clock_eco = $(call orfs,tile) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/tile/clock_eco.tcl RUN_LOG_NAME_STEM=5_4_clock_eco_$(3)_$(2)_$(1) \
	ECO_CORNER=$(1) ECO_MODE=$(2) ECO_TASK=$(3) ECO_CONSTRAINTS=$(PROJECT_ROOT)/constraints/tile_$(2).sdc ECO_SWAPS=$(TILE_CLOCK_SWAPS)

# The fast sessions then slow down the hold paths within TILE_ECO_HOLD_MARGIN (ps) at FF by slower flavours of their
# cells (flow/common/eco.tcl, as at the top, with no cell inserted), since slowing a clock gate makes the paths into
# its registers shorter: on tile-pass-8 the clock swaps took hold at FF from +11.2 to +7.0 ps with the tree's hold
# margin at 15 ps, and with the tree's margin at 8 ps they would leave about nothing. The margin is the tree's, and
# covers the top's flat timing, which reads hold inside a tile a few ps worse than the tile's own extraction.
# Most of those paths are a scan input wired straight to another register's output, so the launching register may
# change flavour too (ECO_HOLD_REGISTERS), in the functional session only: in shift mode the registers' data inputs
# are held off by case analysis, so their setup is not seen there. A cell changes only while every path through it keeps
# TILE_ECO_HOLD_SETUP_GUARD ps of setup at FF: a register from LVT to RVT adds a few ps of clock to output and of
# setup time, and the tile's cells are about twice as fast at FF as at SS, so 200 ps there leaves about 100 ps at SS.
# On tile-pass-8's routed database a trial of the fast functional session at a 10 ps margin changed 26 registers and
# took hold at FF from +6.98 to +10.12 ps; with the top's guard of 600 ps it changed 4 and left hold as it was.
TILE_ECO_HOLD_MARGIN ?= 8
TILE_ECO_HOLD_SETUP_GUARD ?= 200
tile_hold_eco = rm -f $(BUILD_ROOT)/tile/objects/5_4_eco_$(2)_$(1)_swaps.txt && \
	$(call orfs,tile) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(2)_$(1) ECO_REPAIR=0 \
	ECO_HOLD_REGISTERS=$(if $(filter func,$(2)),1,0) ECO_HOLD_SETUP_GUARD=$(TILE_ECO_HOLD_SETUP_GUARD) \
	ECO_HOLD_MARGIN_FAST=$(TILE_ECO_HOLD_MARGIN) ECO_HOLD_MARGIN_SLOW=$(TILE_ECO_HOLD_MARGIN) \
	ECO_CORNER=$(1) ECO_MODE=$(2) ECO_CONSTRAINTS=$(PROJECT_ROOT)/constraints/tile_$(2).sdc && \
	$(call orfs,tile) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap_$(2)_$(1) \
	ECO_SWAPS=$(BUILD_ROOT)/tile/objects/5_4_eco_$(2)_$(1)_swaps.txt

tile-eco: tile-route
	$(call stage,tile,eco,route,flow/tile/clock_eco.tcl flow/common/eco.tcl flow/common/eco_session.tcl flow/common/eco_swap.tcl flow/common/mode_constraints.tcl constraints/tile_func.sdc constraints/tile_shift.sdc,\
		$(call keep_flow_db,route,$(TILE_ROUTE)) && mkdir -p $(BUILD_ROOT)/tile/objects && rm -f $(TILE_CLOCK_SWAPS) && \
		$(call tile_clock_eco,slow,func,choose) && \
		$(call orfs,tile) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_clock_eco_swap \
			ECO_SWAPS=$(TILE_CLOCK_SWAPS) && \
		$(call tile_hold_eco,fast,func) && $(call tile_hold_eco,fast,shift) && \
		$(call tile_clock_eco,slow,func,check) && $(call tile_clock_eco,slow,shift,check) && \
		$(call tile_clock_eco,fast,func,check) && $(call tile_clock_eco,fast,shift,check))

tile-final: tile-eco
	$(call stage,tile,final,eco,,\
		$(call orfs,tile) do-finish do-gds)

# Write the routed views and parasitics, one corner a session
TILE_VIEWS_DIR = $(BUILD_ROOT)/tile/views
tile_view = $(call orfs,tile) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	VIEW_CORNER=$(1) VIEWS_DIR=$(TILE_VIEWS_DIR)

tile-views: tile-final
	$(call stage,tile,views,final,flow/common/views.tcl constraints/tile_func.sdc constraints/tile_shift.sdc,\
		rm -rf $(TILE_VIEWS_DIR) && mkdir -p $(TILE_VIEWS_DIR) && \
		$(call tile_view,slow) && $(call tile_view,typical) && $(call tile_view,fast) && \
		cp constraints/tile_func.sdc constraints/tile_shift.sdc $(TILE_VIEWS_DIR))

check-tile: tile-place
	$(call check_floorplan,tile,3_place)
	$(call check_constraints,tile,3_place,func)
	$(call check_constraints,tile,3_place,shift)

# Top
.PHONY: top-tile-views top-synth top-floorplan top-global-place top-place top-cts top-global-route top-grt-repair top-route top-eco top-final top-gds check-top

# Model the tile from its clock tree stage until its routed sign-off views exist, one corner a session
# Figures of the top that rest on this model are estimates: it has the tile's clock insertion before routing.
# CI takes the model from the tile's global placement (TOP_TILE_STAGE=global-place), without a clock tree,
# since it only synthesizes the top and checks its constraints.
TOP_TILE_STAGE ?= cts
TOP_TILE_DB = $(if $(filter cts,$(TOP_TILE_STAGE)),4_cts.odb 4_cts.sdc,3_3_place_gp.odb 2_floorplan.sdc)
TOP_TILE_VIEWS = $(BUILD_ROOT)/top/tile_views
TOP_VIEWS = $(wildcard $(BUILD_ROOT)/tile/views/sado_tile*) $(BUILD_ROOT)/top/stamps/tile-views
top_tile_view = $(call orfs,tile) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/tile_views.tcl RUN_LOG_NAME_STEM=tile_views_$(1) \
	CORNERS=$(1) 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) \
	'TILE_VIEW_SOURCE=$(TOP_TILE_DB)' \
	LOG_DIR=$(BUILD_ROOT)/top/logs REPORTS_DIR=$(BUILD_ROOT)/top/reports OBJECTS_DIR=$(BUILD_ROOT)/top/objects/tile

top-tile-views: tile-$(TOP_TILE_STAGE)
	$(call stage,top,tile-views,,flow/top/tile_views.tcl $(BUILD_ROOT)/tile/stamps/$(TOP_TILE_STAGE),\
		mkdir -p $(TOP_TILE_VIEWS) $(BUILD_ROOT)/top/objects/tile && \
		$(call top_tile_view,slow) && $(call top_tile_view,typical) && $(call top_tile_view,fast))

top-synth: top-tile-views
	$(call stage,top,synth,,$(TOP_RTL) $(TOP_VIEWS) flow/top/config.mk flow/top/synth.mk constraints/top_func.sdc,\
		$(call orfs,top) do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call stage,top,floorplan,synth,flow/top/floorplan.mk flow/top/floorplan.tcl flow/top/pins.tcl flow/top/macros.tcl flow/top/pdn.tcl $(FLOORPLAN_FLOW) constraints/top_func.sdc,\
		cp constraints/top_func.sdc $(BUILD_ROOT)/top/1_synth.sdc && $(call orfs,top) do-floorplan)

top-global-place: top-floorplan
	$(call stage,top,global-place,floorplan,flow/top/place.mk flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/port_registers.tcl $(PLACE_FLOW),\
		$(call orfs,top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

top-place: top-global-place
	$(call stage,top,place,global-place,flow/top/place.mk $(PLACE_FLOW),\
		$(call orfs,top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

top-cts: top-place
	$(call stage,top,cts,place,flow/top/clock.mk flow/top/clock_prepare.tcl flow/top/clock.tcl flow/common/clock_balance.tcl constraints/top_func.sdc,\
		$(call orfs,top) do-cts)

top-global-route: top-cts
	$(call stage,top,global-route,cts,flow/top/route.mk flow/top/route.tcl,\
		$(call orfs,top) do-5_1_grt)

# Repair timing on the global routes: slew, setup and hold at the slow corner alone, hold there in the shift mode,
# hold with both corners but without the divided clocks, then hold at the fast corner alone in each mode
top_grt_repair = $(call orfs,top) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/grt_repair.tcl \
	RUN_LOG_NAME_STEM=5_1_grt_repair_$(2)_$(1) REPAIR_CORNER=$(1) REPAIR_MODE=$(2) \
	REPAIR_CONSTRAINTS=$(PROJECT_ROOT)/constraints/top_$(2).sdc

# A stage that rewrites its input database keeps the flow's own copy beside it under the key of the stage before,
# and a repeated run starts from that copy. Arguments: the stage before, the database without extension.
keep_flow_db = if cmp -s $(dir $(2))stamps/$(1) $(2)_flow.key; then cp $(2)_flow.odb $(2).odb; \
	else cp $(2).odb $(2)_flow.odb && cp $(dir $(2))stamps/$(1) $(2)_flow.key; fi

# The repair rewrites 5_1_grt.odb, starting from the global-route stage's copy.
TOP_GRT = $(BUILD_ROOT)/top/5_1_grt
top-grt-repair: top-global-route
	$(call stage,top,grt-repair,global-route,flow/top/grt_repair.tcl flow/common/mode_constraints.tcl constraints/top_func.sdc constraints/top_shift.sdc,\
		$(call keep_flow_db,global-route,$(TOP_GRT)) && \
		$(call top_grt_repair,slow,func) && $(call top_grt_repair,slow,shift) && $(call top_grt_repair,both,func) && \
		$(call top_grt_repair,fast,func) && $(call top_grt_repair,fast,shift))

top-route: top-grt-repair
	$(call stage,top,route,grt-repair,flow/top/route.mk,\
		$(call orfs,top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Speed up the setup paths within a margin on the routed database by faster flavours of their cells (the slow
# functional session, first) and slow down the hold paths within the hold margin by slower flavours (the fast
# sessions), which keep each cell's layout and so the wiring; then name the hold left, one corner and mode a session
# Only the nets that a session changes are routed again. A session that finds hold met by its margin leaves the
# database as it is, and one that leaves a miss names it in the log and goes on, for sign-off to judge. The stage
# rewrites 5_route.odb, starting from the route stage's copy.
# The repair itself is off (ECO_REPAIR = 0), so that the sessions only name the hold misses: in a new session the
# detailed router takes up every wired net again, and on top-pass-10's route 91 new or changed cells and 182 changed
# nets took it to 323,984 violations at 20% of its first iteration and to 531,962 at 60%, with and without the
# guides of the unchanged nets (runs/seventh-pass.rst). The repair at global route has to meet the margins instead.
ECO_REPAIR ?= 0
# The slow functional session speeds up setup paths to this slack at SS (ps): on top-pass-15 the flow's extraction
# read +16.93 ps where sign-off read -4.3 ps (signoff-top-4)
ECO_SETUP_MARGIN ?= 25
top_eco = $(call orfs,top) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(2)_$(1) ECO_REPAIR=$(ECO_REPAIR) \
	ECO_HOLD_REGISTERS=0 \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_SETUP_GUARD=$(ECO_HOLD_SETUP_GUARD) \
	ECO_CORNER=$(1) ECO_MODE=$(2) ECO_CONSTRAINTS=$(PROJECT_ROOT)/constraints/top_$(2).sdc
# The fast sessions slow down hold paths to their hold margin by slower flavours of cells through which every path
# keeps this much setup at FF (ps); at FF the cells are about twice as fast as at SS, so 600 ps there leaves about
# 300 ps at SS for the few ps that a slower flavour adds
ECO_HOLD_SETUP_GUARD ?= 600
# A session's swaps are made on the routed database in a session of their own (flow/common/eco_swap.tcl)
# Arguments: corner, mode.
top_eco_swap = rm -f $(BUILD_ROOT)/top/objects/5_4_eco_$(2)_$(1)_swaps.txt && $(call top_eco,$(1),$(2)) && \
	$(call orfs,top) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap_$(2)_$(1) \
	ECO_SWAPS=$(BUILD_ROOT)/top/objects/5_4_eco_$(2)_$(1)_swaps.txt
TOP_ROUTE = $(BUILD_ROOT)/top/5_route
top-eco: top-route
	$(call stage,top,eco,route,flow/common/eco.tcl flow/common/eco_session.tcl flow/common/eco_swap.tcl flow/common/mode_constraints.tcl constraints/top_func.sdc constraints/top_shift.sdc,\
		$(call keep_flow_db,route,$(TOP_ROUTE)) && \
		$(call top_eco_swap,slow,func) && $(call top_eco_swap,fast,func) && $(call top_eco_swap,fast,shift) && \
		$(call top_eco,slow,shift))

top-final: top-eco
	$(call stage,top,final,eco,flow/top/route.mk flow/top/final.tcl flow/top/final_timing.tcl,\
		$(call orfs,top) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

# Merge the tile's layout, and stop when it is missing, since a top without it passes no layout check
top-gds: top-final
	$(call stage,top,gds,final,$(BUILD_ROOT)/tile/6_final.gds,\
		test -f $(BUILD_ROOT)/tile/6_final.gds || { echo "top gds: no tile layout in $(BUILD_ROOT)/tile/6_final.gds"; exit 1; } && \
		$(call orfs,top) do-gds)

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
	@echo "Targets: tile-synth tile-floorplan tile-global-place tile-place tile-cts check-tile"
	@echo "         tile-grt tile-route tile-final tile-views"
	@echo "         top-synth top-floorplan top-global-place top-place top-cts top-global-route top-grt-repair top-route top-eco top-final top-gds"
	@echo "         check-top ci-flow signoff check-own four-state scan-shift pictures"
	@echo "         handoff stage-timing-report fanout-report boundary-parasitics gate-workload orfs"
	@echo "Settings: BUILD=$(BUILD) NUM_CORES=$(NUM_CORES)"

# Project tests
.PHONY: test
test:
	python3 -m pytest -q model

# Layout pictures of the routed levels
.PHONY: pictures
pictures:
	mkdir -p $(BUILD_ROOT)/pictures runs/pictures
	PICTURE_ODB=$(BUILD_ROOT)/tile/6_final.odb PICTURE_DEF=$(BUILD_ROOT)/pictures/tile.def openroad -no_splash -exit scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py --def $(BUILD_ROOT)/pictures/tile.def --png runs/pictures/tile_route.png --width 420
	PICTURE_ODB=$(BUILD_ROOT)/top/6_final.odb PICTURE_DEF=$(BUILD_ROOT)/pictures/top.def openroad -no_splash -exit scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py --def $(BUILD_ROOT)/pictures/top.def --lef $(BUILD_ROOT)/tile/views/sado_tile.lef --png runs/pictures/top_route.png --width 800

# Sign-off
# Build both levels to GDS, run the sign-off command on each, then the own checks, and fail at the end if any step failed.
# The tile's run goes to build/signoff/tile, where the top's levels check looks for it.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory tile-views NUM_CORES=$(NUM_CORES) || status=1; \
	signoff run signoff/tile.toml -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory top-gds NUM_CORES=$(NUM_CORES) || status=1; \
	signoff run signoff/top.toml -j $(NUM_CORES) || status=1; \
	for check in check-own four-state scan-shift; do \
		$(MAKE) --no-print-directory $$check NUM_CORES=$(NUM_CORES) || status=1; \
	done; \
	echo "signoff: finished with status $$status"; \
	exit $$status

# Own checks
# Flat timing across the hierarchy, clock insertion and skew, the tile's stage timing and its register fanout, the
# reset assertion bounds, and utilization on the routed databases.
# They read the routed databases unless TILE_ODB and TOP_ODB name others, and take the netlist and parasitics
# that scripts/write_check_views.tcl writes from each into build/checks/views. Signoff's own layout/final.v and
# parasitics/CORNER.spef can stand in through TILE_NETLIST, TOP_NETLIST and the *_SPEF_SS and *_SPEF_FF settings.
# The SLVT share and the channels between tile columns are held by scripts/check_floorplan.tcl.
CHECKS_DIR = $(BUILD_ROOT)/checks
TILE_ODB ?= $(BUILD_ROOT)/tile/6_final.odb
TOP_ODB ?= $(BUILD_ROOT)/top/6_final.odb
check_views_path = $(CHECKS_DIR)/views/$(patsubst $(PROJECT_ROOT)/%,%,$(abspath $(basename $(1))))
TILE_CHECK_VIEWS = $(call check_views_path,$(TILE_ODB))
TOP_CHECK_VIEWS = $(call check_views_path,$(TOP_ODB))
TILE_NETLIST ?= $(TILE_CHECK_VIEWS).v
TOP_NETLIST ?= $(TOP_CHECK_VIEWS).v
TILE_SPEF_SS ?= $(TILE_CHECK_VIEWS).spef
TILE_SPEF_FF ?= $(TILE_SPEF_SS)
TOP_SPEF_SS ?= $(TOP_CHECK_VIEWS).spef
TOP_SPEF_FF ?= $(TOP_SPEF_SS)
CHECK_CONSTRAINTS ?= $(PROJECT_ROOT)/constraints
BOUNDARY_SPEF ?= $(CHECKS_DIR)/boundary.spef

# Limits of the specification
SLACK_MIN_PS ?= 0
LATENCY_MAX_PS ?= 600
DIVIDED_LATENCY_MAX_PS ?= 720
SKEW_MAX_PS ?= 100
TILE_SKEW_MAX_PS ?= 80
STAGE_MIN_PCT ?= 60
STAGE_MAX_PCT ?= 100
FANOUT_MAX ?= 24
# The interface specification's bound on each reset's assertion at the outputs that it forces low (section Resets)
RESET_ASSERTION_MAX_PS ?= 909

# Slow and fast standard cells in every Vt, the same files as the platform's, and the SRAMs' only view
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_CELL_FILES = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
	SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
asap7_liberty = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(ASAP7_CELL_FILES))))
SRAM_LIBERTY = $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib
LIBERTY_SS = $(call asap7_liberty,SS) $(SRAM_LIBERTY)
LIBERTY_FF = $(call asap7_liberty,FF) $(SRAM_LIBERTY)

check_env = LIBERTY_SS="$(LIBERTY_SS)" LIBERTY_FF="$(LIBERTY_FF)" \
	TILE_NETLIST=$(TILE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	TILE_SPEF_SS=$(TILE_SPEF_SS) TILE_SPEF_FF=$(TILE_SPEF_FF) TOP_SPEF_SS=$(TOP_SPEF_SS) TOP_SPEF_FF=$(TOP_SPEF_FF) \
	BOUNDARY_SPEF=$(BOUNDARY_SPEF) \
	SLACK_MIN_PS=$(SLACK_MIN_PS) LATENCY_MAX_PS=$(LATENCY_MAX_PS) DIVIDED_LATENCY_MAX_PS=$(DIVIDED_LATENCY_MAX_PS) \
	SKEW_MAX_PS=$(SKEW_MAX_PS) TILE_SKEW_MAX_PS=$(TILE_SKEW_MAX_PS) \
	STAGE_MIN_PCT=$(STAGE_MIN_PCT) STAGE_MAX_PCT=$(STAGE_MAX_PCT) FANOUT_MAX=$(FANOUT_MAX)
check_lines = grep --line-buffered -E '^(PASS|FAIL|INFO|check_|flat_design|write_check_views| +stage )'

# Write a level's netlist and parasitics from its database
# Arguments: database, path of the views without extension.
check_views = mkdir -p $(dir $(2)) && \
	CHECK_ODB=$(1) CHECK_NETLIST=$(2).v CHECK_SPEF=$(2).spef CHECK_LIBERTY="$(LIBERTY_SS)" PLATFORM_DIR=$(ASAP7_DIR) \
	openroad -no_splash -exit $(PROJECT_ROOT)/scripts/write_check_views.tcl | tee $(2).log | $(check_lines)

$(TILE_CHECK_VIEWS).v $(TILE_CHECK_VIEWS).spef &: $(TILE_ODB)
	@$(call check_views,$<,$(TILE_CHECK_VIEWS))

$(TOP_CHECK_VIEWS).v $(TOP_CHECK_VIEWS).spef &: $(TOP_ODB)
	@$(call check_views,$<,$(TOP_CHECK_VIEWS))

.PHONY: check-flat-timing check-clock-tree check-stage-timing check-register-fanout check-reset-assertion check-utilization
.PHONY: check-own

# Time the flat design in each corner and mode, one session each, and fail at the end if any failed
check-flat-timing: $(TILE_NETLIST) $(TOP_NETLIST) $(TILE_SPEF_SS) $(TILE_SPEF_FF) $(TOP_SPEF_SS) $(TOP_SPEF_FF) $(BOUNDARY_SPEF)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in SS FF; do \
		for mode in func shift; do \
			$(check_env) CHECK_CORNER=$$corner CHECK_MODE=$$mode TOP_SDC=$(CHECK_CONSTRAINTS)/top_$$mode.sdc \
			TOP_SDC_COPY=$(CHECKS_DIR)/flat_timing_$${corner}_$$mode.sdc \
			sta -no_splash -exit scripts/check_flat_timing.tcl | tee $(CHECKS_DIR)/flat_timing_$${corner}_$$mode.log \
			| $(check_lines) || status=1; \
		done; \
	done; \
	echo "check-flat-timing: paths in $(CHECKS_DIR)/flat_timing_*.log"; \
	exit $$status

# Judge insertion and skew at the slow corner, and report them at the fast one
check-clock-tree: $(TILE_NETLIST) $(TOP_NETLIST) $(TILE_SPEF_SS) $(TILE_SPEF_FF) $(TOP_SPEF_SS) $(TOP_SPEF_FF) $(BOUNDARY_SPEF)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in SS FF; do \
		$(check_env) CHECK_CORNER=$$corner CHECK_MODE=func TOP_SDC=$(CHECK_CONSTRAINTS)/top_func.sdc \
		TOP_SDC_COPY=$(CHECKS_DIR)/clock_tree_$$corner.sdc \
		sta -no_splash -exit scripts/check_clock_tree.tcl | tee $(CHECKS_DIR)/clock_tree_$$corner.log \
		| $(check_lines) || status=1; \
	done; \
	exit $$status

check-stage-timing: $(TILE_NETLIST) $(TILE_SPEF_SS)
	@mkdir -p $(CHECKS_DIR)
	@$(check_env) TILE_SDC=$(CHECK_CONSTRAINTS)/tile_func.sdc \
		sta -no_splash -exit scripts/check_stage_timing.tcl | tee $(CHECKS_DIR)/stage_timing.log | $(check_lines)
	@echo "check-stage-timing: worst path of each stage in $(CHECKS_DIR)/stage_timing.log"

check-register-fanout: $(TILE_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@$(check_env) sta -no_splash -exit scripts/check_register_fanout.tcl | tee $(CHECKS_DIR)/register_fanout.log \
		| $(check_lines)

# Time each reset's falling edge to the outputs that it forces low, through the synchronizers' clear arcs
TILE_LIBERTY_SS ?= $(TILE_VIEWS_DIR)/sado_tile_slow.lib
TILE_LIBERTY_FF ?= $(TILE_VIEWS_DIR)/sado_tile_fast.lib
check-reset-assertion: $(TOP_NETLIST) $(TOP_SPEF_SS) $(TOP_SPEF_FF)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in SS FF; do \
		$(check_env) CHECK_CORNER=$$corner TILE_LIBERTY_SS=$(TILE_LIBERTY_SS) TILE_LIBERTY_FF=$(TILE_LIBERTY_FF) \
		TOP_SDC=$(CHECK_CONSTRAINTS)/top_func.sdc CHECK_SDC_COPY=$(CHECKS_DIR)/reset_assertion_$$corner.sdc \
		RESET_ASSERTION_MAX_PS=$(RESET_ASSERTION_MAX_PS) \
		sta -no_splash -exit scripts/check_reset_assertion.tcl | tee $(CHECKS_DIR)/reset_assertion_$$corner.log \
		| $(check_lines) || status=1; \
	done; \
	exit $$status

# Judge utilization by the specification's definition on the routed databases of both levels
check-utilization:
	$(call check_utilization,tile)
	$(call check_utilization,top)

check-own: check-flat-timing check-clock-tree check-stage-timing check-register-fanout check-reset-assertion check-utilization

# Four-state simulation
.PHONY: four-state

FOUR_STATE_DIR = $(BUILD_ROOT)/four_state
FOUR_STATE_SOURCES = $(wildcard $(PROJECT_ROOT)/tb/models/*.sv) $(wildcard $(PROJECT_ROOT)/tb/models/*.v) \
	$(wildcard $(RTL_COMMON)/*.sv) $(wildcard $(RTL_TILE)/*.sv) $(wildcard $(RTL_TOP)/*.sv) \
	$(PROJECT_ROOT)/tb/sado_top_four_state_tb.sv

# Icarus keeps every register unknown until reset clears it, so the run fails on any control output left unknown
four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@echo "four-state: compiling sado_top with Icarus"
	@iverilog -g2012 -o $(FOUR_STATE_DIR)/sim -s sado_top_four_state_tb $(FOUR_STATE_SOURCES) \
		> $(FOUR_STATE_DIR)/compile.log 2>&1 || { cat $(FOUR_STATE_DIR)/compile.log; exit 1; }
	@echo "four-state: running"
	@vvp -n $(FOUR_STATE_DIR)/sim | tee $(FOUR_STATE_DIR)/run.log
	@grep -q '^FOUR STATE PASS' $(FOUR_STATE_DIR)/run.log

# Scan shift simulation
.PHONY: scan-shift

# Shift every chain of the tile on its own netlist, then every chain of the top with each tile standing in as its chains
scan-shift:
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/scan_shift.py tile --build $(BUILD_ROOT)
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/scan_shift.py top --build $(BUILD_ROOT)

# Further targets: hand-off views and reports, gate-level workload
-include $(sort $(wildcard $(PROJECT_ROOT)/mk/*.mk))
