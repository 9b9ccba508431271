# Hand-off to chip integration

HANDOFF_DIR = $(BUILD_ROOT)/handoff
HANDOFF_RUN ?=

.PHONY: stage-timing-report

# Time every march and secant stage on the routed tile at SS, and tabulate each stage's worst path
# The project's stage check judges the stages. Its verdict is left to the report, which also fails when the
# check did not finish.
stage-timing-report: $(TILE_NETLIST) $(TILE_SPEF_SS)
	@mkdir -p $(HANDOFF_DIR)/logs
	@$(check_env) TILE_SDC=$(CHECK_CONSTRAINTS)/tile_func.sdc \
		sta -no_splash -exit $(PROJECT_ROOT)/scripts/check_stage_timing.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/stage_timing.log \
		| $(check_lines) || true; \
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/stage_timing_report.py --log $(HANDOFF_DIR)/logs/stage_timing.log \
		--report $(HANDOFF_DIR)/stage_timing.rpt --run "$(HANDOFF_RUN)"

# Register fanout of the routed tile, its clones with their placed and routed timing, and their equivalence
# The tile's placement log holds the cloning step's record, and the sign-off run must have read the same database.
PLACE_LOG ?= $(BUILD_ROOT)/tile/logs/3_5_place_dp.log
TILE_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/tile
TILE_PLACED_ODB ?= $(BUILD_ROOT)/tile/3_place.odb

.PHONY: fanout-report
fanout-report: $(TILE_NETLIST) $(TILE_SPEF_SS) $(TILE_PLACED_ODB)
	@mkdir -p $(HANDOFF_DIR)/logs
	@$(check_env) TILE_SDC=$(CHECK_CONSTRAINTS)/tile_func.sdc LOADS_TABLE=$(HANDOFF_DIR)/logs/routed_loads.tsv \
		sta -no_splash -exit $(PROJECT_ROOT)/scripts/register_loads.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/routed_loads.log \
		| grep --line-buffered '^register_loads'
	@$(check_env) TILE_SDC=$(CHECK_CONSTRAINTS)/tile_func.sdc LOADS_TABLE=$(HANDOFF_DIR)/logs/placed_loads.tsv \
		LOADS_ODB=$(TILE_PLACED_ODB) PLATFORM_DIR=$(ASAP7_DIR) \
		openroad -no_splash -exit $(PROJECT_ROOT)/scripts/register_loads.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/placed_loads.log \
		| grep --line-buffered '^register_loads'
	@$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/register_fanout_report.py \
		--routed $(HANDOFF_DIR)/logs/routed_loads.tsv --placed $(HANDOFF_DIR)/logs/placed_loads.tsv \
		--place-log $(PLACE_LOG) --signoff $(TILE_SIGNOFF) --database $(TILE_ODB) --limit $(FANOUT_MAX) \
		--report $(HANDOFF_DIR)/register_fanout.rpt --run "$(HANDOFF_RUN)"

# Reports for integration, both judged
.PHONY: handoff-reports
handoff-reports: stage-timing-report fanout-report

# Hand-off views of both levels, each read back
# The top's timing views and constraints read the tile's delivered views, so the tile comes first.
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
handoff_corner_libs = $(call asap7_liberty,$(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))) $(SRAM_LIBERTY)
handoff_tile_lib = $(if $(filter top,$(1)),$(HANDOFF_DIR)/tile/sado_tile_$(2).lib)
handoff_lines = grep --line-buffered -E '^(PASS|FAIL|INFO|views|handoff_sdc|check_handoff)'
handoff_warnings = ! grep -E '^(Warning|Error)|\[(WARNING|ERROR) ' $(1)

# Write one corner's timing view, parasitics, abstract and netlists of a level
handoff_view = $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(2) \
	VIEW_CORNER=$(2) VIEWS_DIR=$(HANDOFF_DIR)/$(1) OBJECTS_DIR=$(HANDOFF_DIR)/objects/$(1) LOG_DIR=$(HANDOFF_DIR)/logs/$(1) \
	'VIEW_EXTRA_LIBS=$(if $(filter top,$(1)),$(SRAM_LIBERTY)) $(call handoff_tile_lib,$(1),$(2))' > /dev/null

# Write a mode's standalone constraints of a level
handoff_sdc = HANDOFF_ODB=$(BUILD_ROOT)/$(1)/6_final.odb HANDOFF_MODE_SDC=$(PROJECT_ROOT)/constraints/$(1)_$(2).sdc \
	HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/sado_$(1)_$(2).sdc \
	HANDOFF_LIBS_SLOW="$(call handoff_corner_libs,slow) $(call handoff_tile_lib,$(1),slow)" \
	HANDOFF_LIBS_FAST="$(call handoff_corner_libs,fast) $(call handoff_tile_lib,$(1),fast)" \
	HANDOFF_SPEF_SLOW=$(HANDOFF_DIR)/$(1)/sado_$(1)_slow.spef HANDOFF_SPEF_FAST=$(HANDOFF_DIR)/$(1)/sado_$(1)_fast.spef \
	openroad -no_splash -exit $(PROJECT_ROOT)/scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/$(1)/sdc_$(2).log 2>&1; \
	status=$$?; $(handoff_lines) $(HANDOFF_DIR)/logs/$(1)/sdc_$(2).log; test $$status -eq 0

# Read back one corner and mode of a level: netlist, parasitics, constraints and timing view
# Mode 'view' reads the late timing view against the netlist alone.
handoff_timing = log=$(HANDOFF_DIR)/logs/$(1)/timing_$(2)_$(3).log; \
	HANDOFF_DESIGN=sado_$(1) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) HANDOFF_LOG_DIR=$(HANDOFF_DIR)/logs/$(1) HANDOFF_SUPPLIES='VDD VSS' \
	HANDOFF_LIBS="$(call handoff_corner_libs,$(2)) $(call handoff_tile_lib,$(1),$(2))" \
	HANDOFF_VIEW=$(HANDOFF_DIR)/$(1)/sado_$(1)_$(2)$(if $(filter view,$(3)),_late).lib HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/sado_$(1).v \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/sado_$(1)_$(2).spef HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/sado_$(1)_$(3).sdc \
	sta -no_splash -exit $(PROJECT_ROOT)/scripts/check_handoff_timing.tcl > $$log 2>&1; \
	status=$$?; $(handoff_lines) $$log; test $$status -eq 0 && $(call handoff_warnings,$$log)

HANDOFF_INPUTS = $(foreach level,tile top,$(addprefix $(BUILD_ROOT)/$(level)/6_final.,odb sdc gds)) $(BUILD_ROOT)/top/6_final.def
HANDOFF_KIT_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef

# Build both levels first, unless HANDOFF_BUILD=0 takes the databases as they stand in the build folder
HANDOFF_BUILD ?= 1

.PHONY: handoff handoff-views handoff-check
handoff: handoff-views handoff-check

handoff-views: $(if $(filter 1,$(HANDOFF_BUILD)),tile-views top-gds) $(HANDOFF_INPUTS)
	@rm -rf $(HANDOFF_DIR)/tile $(HANDOFF_DIR)/top $(HANDOFF_DIR)/objects
	@for level in tile top; do mkdir -p $(HANDOFF_DIR)/$$level $(HANDOFF_DIR)/logs/$$level; done
	@for corner in $(HANDOFF_CORNERS); do \
		echo "handoff: tile views at the $$corner corner"; \
		$(MAKE) --no-print-directory handoff-view LEVEL=tile CORNER=$$corner || exit 1; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
		echo "handoff: top views at the $$corner corner"; \
		$(MAKE) --no-print-directory handoff-view LEVEL=top CORNER=$$corner || exit 1; \
	done
	@for level in tile top; do \
		cp $(BUILD_ROOT)/$$level/6_final.gds $(HANDOFF_DIR)/$$level/sado_$$level.gds; \
	done
	@$(call handoff_sdc,tile,func)
	@$(call handoff_sdc,tile,shift)
	@$(call handoff_sdc,top,func)
	@$(call handoff_sdc,top,shift)
	@cd $(HANDOFF_DIR) && sha256sum tile/sado_tile* top/sado_top* > SHA256SUMS
	@echo "handoff: views in $(HANDOFF_DIR)"

.PHONY: handoff-view
handoff-view:
	@$(call handoff_view,$(LEVEL),$(CORNER))
	@grep -E '^views: wrote' $(HANDOFF_DIR)/logs/$(LEVEL)/views_$(CORNER).log

handoff-check:
	@$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/check_handoff_gds.py --gds $(HANDOFF_DIR)/tile/sado_tile.gds \
		--lef $(HANDOFF_DIR)/tile/sado_tile.lef --cell sado_tile
	@$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/check_handoff_gds.py --gds $(HANDOFF_DIR)/top/sado_top.gds \
		--lef $(HANDOFF_DIR)/top/sado_top.lef --cell sado_top --child sado_tile=8
	@log=$(HANDOFF_DIR)/logs/top/layout.log; \
	HANDOFF_KIT_LEFS="$(HANDOFF_KIT_LEFS)" HANDOFF_TILE_LEF=$(HANDOFF_DIR)/tile/sado_tile.lef \
	HANDOFF_TOP_LEF=$(HANDOFF_DIR)/top/sado_top.lef HANDOFF_TOP_DEF=$(BUILD_ROOT)/top/6_final.def \
	HANDOFF_TOP_LIBS="$(call handoff_corner_libs,slow) $(HANDOFF_DIR)/tile/sado_tile_slow.lib" \
	HANDOFF_TILE_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/tile/sado_tile_$(corner),.lib _late.lib))" \
	openroad -no_splash -exit $(PROJECT_ROOT)/scripts/check_handoff_layout.tcl > $$log 2>&1; \
	status=$$?; $(handoff_lines) $$log; test $$status -eq 0
	@status=0; \
	for level in tile top; do \
		for corner in $(HANDOFF_CORNERS); do \
			for mode in $(HANDOFF_MODES) view; do \
				$(MAKE) --no-print-directory handoff-timing LEVEL=$$level CORNER=$$corner MODE=$$mode || status=1; \
			done; \
		done; \
	done; \
	exit $$status
	@echo "handoff: every view read back"

.PHONY: handoff-timing
handoff-timing:
	@$(call handoff_timing,$(LEVEL),$(CORNER),$(MODE))

# Join the nets that cross a tile's edge from both levels' parasitics, for timing the levels flat
# Read alone, neither level's file reaches the joined net, which is then timed with its pin loads only.
.PHONY: boundary-parasitics
boundary-parasitics: $(BOUNDARY_SPEF)

$(BOUNDARY_SPEF): $(TILE_SPEF_SS) $(TOP_SPEF_SS)
	@mkdir -p $(dir $@)
	@$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/boundary_spef.py --top $(TOP_SPEF_SS) --tile $(TILE_SPEF_SS) --out $@
