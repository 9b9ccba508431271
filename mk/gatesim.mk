# Gate-level workload

GATE_DIR ?= $(BUILD_ROOT)/gate_workload
GATE_TILE_NETLIST ?= $(BUILD_ROOT)/tile/6_final.v
GATE_TOP_NETLIST ?= $(BUILD_ROOT)/top/6_final.v
GATE_SEED ?= 1
GATE_TILE_TESTS ?= full_rate gaps
GATE_TOP_TESTS ?= workload

GATE_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	--x-assign unique --x-initial unique -j $(NUM_CORES) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"
GATE_MODELS = $(GATE_DIR)/cells.v $(GATE_DIR)/clock_gates.v
GATE_MACROS = $(PROJECT_ROOT)/tb/models/fakeram_256x64.sv $(PROJECT_ROOT)/tb/models/fakeregfile_64x64.sv

# Run one bench binary from the repository's root, from a random start state
# Arguments: the binary, the test, the log.
gate_run = cd $(PROJECT_ROOT) && $(1) +test=$(2) +period_ns=0.909 +verilator+rand+reset+2 +verilator+seed+$(GATE_SEED) \
	> $(3) 2>&1; status=$$?; grep -E '^(FIGURE|BENCH|%Error|tile latency|[0-9]+ results checked|cycle [0-9]+: block latency)' $(3); \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(3) && ! grep -q -E 'BENCH FAIL|^%Error' $(3)

# Check that a log holds a figure within its bound
# Arguments: the log, the figure, the comparison (le or ge), the bound.
gate_figure = awk -v name=$(2) -v sense=$(3) -v bound=$(4) \
	'$$1 == "FIGURE" && $$2 == name { found++; bad += (sense == "le") ? ($$3 > bound) : ($$3 < bound) } \
	END { if (!found) print "gate-workload: FAIL no FIGURE " name " in " FILENAME; \
	      else if (bad) print "gate-workload: FAIL " name " beyond " sense " " bound " in " FILENAME; \
	      exit !(found && !bad) }' $(1)

.PHONY: gate-workload gate-workload-tile gate-workload-top gate-models

gate-workload: gate-workload-tile gate-workload-top
	@echo "gate-workload: PASS"

# Write cell models from the cells' Liberty functions
# The clock gate has no function there, only a state table, so its model comes from tb/models.
gate-models:
	@mkdir -p $(GATE_DIR)
	@echo "gate-workload: writing cell models from Liberty"
	@{ for lib in $(call asap7_liberty,SS); do \
	     case $$lib in *_SEQ_*) echo "read_liberty -ignore_miss_func $$lib";; *) echo "read_liberty $$lib";; esac; \
	   done; echo "write_verilog -noattr $(GATE_DIR)/cells.v"; } > $(GATE_DIR)/cells.ys
	@yosys -q -l $(GATE_DIR)/cells.log -s $(GATE_DIR)/cells.ys > /dev/null || { tail -n 5 $(GATE_DIR)/cells.log; exit 1; }
	@# Copy the clock gate's model for each clock gate master that the netlists instantiate: the tree stages choose
	@# the size and the tile's clock ECO the flavour, so a fixed list missed the RVT gates of tile-pass-8
	@# (Verilator stopped on MODMISSING). The netlists are read once; a missing one is reported by its bench's target.
	@gates=$$({ cat $(GATE_TILE_NETLIST) $(GATE_TOP_NETLIST) 2>/dev/null | \
	   grep -oE '\bICGx[0-9a-zA-Z]+_ASAP7_75t_(R|L|SL)\b' | sort -u; } || true); \
	 test -n "$$gates" || { echo "gate-workload: FAIL no clock gate found in the netlists"; exit 1; }; \
	 for gate in $$gates; do \
	   sed "s/\bICGx1_ASAP7_75t_R\b/$$gate/" $(PROJECT_ROOT)/tb/models/ICGx1_ASAP7_75t_R.v; \
	 done > $(GATE_DIR)/clock_gates.v

# Simulate the tile's netlist on its own bench
gate-workload-tile: gate-models
	@test -s $(GATE_TILE_NETLIST) || { echo "gate-workload: FAIL no tile netlist $(GATE_TILE_NETLIST)"; exit 1; }
	@echo "gate-workload: compiling the tile bench on $(GATE_TILE_NETLIST)"
	@start=$$(date +%s); \
	$(GATE_VERILATOR) --top-module sado_tile_tb --Mdir $(GATE_DIR)/tile -o tile_sim \
		$(GATE_MODELS) $(GATE_TILE_NETLIST) $(PROJECT_ROOT)/tb/sado_tile_tb.sv > $(GATE_DIR)/tile_build.log 2>&1 \
		|| { grep -m 10 '%Error' $(GATE_DIR)/tile_build.log; echo "gate-workload: FAIL tile compile"; exit 1; }; \
	echo "gate-workload: tile compiled in $$(( $$(date +%s) - start )) s"
	@for test in $(GATE_TILE_TESTS); do \
	  echo "gate-workload: tile test $$test"; \
	  start=$$(date +%s); \
	  $(call gate_run,$(GATE_DIR)/tile/tile_sim,$$test,$(GATE_DIR)/tile_$$test.log) \
	    || { echo "gate-workload: FAIL tile test $$test"; exit 1; }; \
	  $(call gate_figure,$(GATE_DIR)/tile_$$test.log,tile_latency_cycles,le,88) || exit 1; \
	  echo "gate-workload: tile test $$test ran in $$(( $$(date +%s) - start )) s"; \
	done

# Simulate the top's netlist with the routed tile inside
# Verilate sado_tile as a block of its own, so that its netlist is compiled once for the eight copies.
gate-workload-top: gate-models
	@test -s $(GATE_TOP_NETLIST) || { echo "gate-workload: FAIL no top netlist $(GATE_TOP_NETLIST)"; exit 1; }
	@test -s $(GATE_TILE_NETLIST) || { echo "gate-workload: FAIL no tile netlist $(GATE_TILE_NETLIST)"; exit 1; }
	@printf '`verilator_config\nhier_block -module "sado_tile"\n' > $(GATE_DIR)/top.vlt
	@echo "gate-workload: compiling the top bench on $(GATE_TOP_NETLIST) with $(GATE_TILE_NETLIST)"
	@start=$$(date +%s); \
	$(GATE_VERILATOR) --hierarchical --top-module sado_top_tb --Mdir $(GATE_DIR)/top -o top_sim $(GATE_DIR)/top.vlt \
		$(GATE_MODELS) $(GATE_MACROS) $(GATE_TILE_NETLIST) $(GATE_TOP_NETLIST) $(PROJECT_ROOT)/tb/sado_top_tb.sv \
		> $(GATE_DIR)/top_build.log 2>&1 \
		|| { grep -m 10 '%Error' $(GATE_DIR)/top_build.log; echo "gate-workload: FAIL top compile"; exit 1; }; \
	echo "gate-workload: top compiled in $$(( $$(date +%s) - start )) s"
	@for test in $(GATE_TOP_TESTS); do \
	  echo "gate-workload: top test $$test"; \
	  start=$$(date +%s); \
	  $(call gate_run,$(GATE_DIR)/top/top_sim,$$test,$(GATE_DIR)/top_$$test.log) \
	    || { echo "gate-workload: FAIL top test $$test"; exit 1; }; \
	  $(call gate_figure,$(GATE_DIR)/top_$$test.log,block_latency_cycles,le,108) || exit 1; \
	  $(call gate_figure,$(GATE_DIR)/top_$$test.log,jobs_per_16_cycles,ge,7) || exit 1; \
	  echo "gate-workload: top test $$test ran in $$(( $$(date +%s) - start )) s"; \
	done
