# Tile clock tree settings

# Stitch the scan chains and place the clock gates ahead of the tree, so that the tree and its repair see
# the final scan loads and gate positions
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/tile/clock_prepare.tcl
export SCAN_CHAINS = 4
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/$(DESIGN_NAME)_scan_chains.json
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_L

# Build the tree in SLVT for about 240 ps of insertion and 40 ps of skew at SS
# The top's trunk and the tile's own tree share the 600 ps insertion target. One BUFx12 everywhere gave
# 189 to 268 ps routed (tile-pass-5). A BUFx16f root, BUFx4 to BUFx12 below it, leaf clusters of 20 registers
# within 40 um and levels balanced across the clock gates gave 229 to 258 ps on placement estimates, against
# 243 to 278 ps for the single buffer on the same placement.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL" -root_buf BUFx16f_ASAP7_75t_SL \
	-balance_levels -sink_clustering_size 20 -sink_clustering_max_diameter 40

# Keep slack from the tree on
# Hold margin covers the extracted parasitics and the top's flat timing. At 15 ps the tile took 5,800 hold buffers
# (422 um2, mostly on scan inputs), which put its cells over 58% of the core. Sign-off then read hold 3.8 ps short
# of that margin (signoff-tile-9), and flat timing no worse than +8.3 ps at any tile endpoint (flat-timing-6).
# At 8 ps the tree stage's repair needed 224 um2 in place of 362 um2 on tile-pass-6's tree, and tile-pass-7 filled
# 57.93% of the core. Setup margin covers the wire estimate after global routing, which was 4 ps short of
# extraction on the divider's quotient nets.
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 20

# Read the constraints again once the tree is built, so that port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/tile/clock.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
