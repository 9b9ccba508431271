# Top clock tree settings

# Build the binary trunk and its branches, and hold the tile and SRAM clock pins off the tree builder
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/top/clock_prepare.tcl

# Lay the trunk with a BUFx12f every 120 um, about 39 ps a stage at SS
export CLOCK_TRUNK_STEP = 120
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_TAP_BUFFER = BUFx16f_ASAP7_75t_SL

# Estimate clock wires as extracted on top-pass-6's routed trunk (kOhm and fF per um)
export CLOCK_WIRE_RESISTANCE = 0.022
export CLOCK_WIRE_CAPACITANCE = 0.09

# Build every branch below the taps and clock gates from SLVT cells, as the trunk is
# Mixed with LVT delay chains, the branches drifted 81 ps apart between SS and FF (top-pass-6).
export CLOCK_TREE_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_SL

# Hang every gated register on a leaf buffer of at most four registers within 10 um, and give a free register with
# more clock slew than this at SS (ps) a leaf of its own
export CLOCK_LEAF_SIZE = 4
export CLOCK_LEAF_SPAN = 10
export CLOCK_LEAF_SLEW = 40

# Clock the divider from the third trunk buffer's net, 240 um along the trunk, so that aclk's path has wire as clk's
# has (flow/top/clock.tcl)
export CLOCK_DIVIDER_TAP = clock_trunk_2

# Balance the branches with short chains of the tree's own buffers, counting the tiles' flops from the tile's
# slow view divided by the top's growth from this estimate to routed latency, and aim the channel taps' registers
# this much later than the rest (ps; flow/top/clock.tcl)
export CLOCK_CHANNEL_LAG = 15
export DELAY_BUFFER = BUFx4f_ASAP7_75t_SL
export CLOCK_LEAF_BUFFER = BUFx4f_ASAP7_75t_SL
export CLOCK_ROUTED_GROWTH = 1.2
export TILE_SLOW_LIBERTY = $(TILE_VIEWS)/sado_tile_slow.lib

# Drive each SRAM clock pin (25 fF) and each clock gate from a strong leaf buffer of its own cluster
# A BUFx4f there took 67 ps at SS routed, and lattice bank 7's clock arrived at 614.5 ps (clock-check-10).
export CLOCK_CLUSTER_LEAF_BUFFER = BUFx12f_ASAP7_75t_SL

# Warn when a group of the top's registers lies this far from the groups' mean at either corner (ps)
export CLOCK_GROUP_SPREAD = 20

# Read the constraints again once the tree is built, so that port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/top/clock.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)

# Leave out the flow's metric reports from the tree on
# Once port delays name a register behind an input-enabled clock gate as their reference pin, report_checks -from
# that input does not end.
export SKIP_REPORT_METRICS = 1
