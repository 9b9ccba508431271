# Tile clock tree settings

# Stitch the scan chains ahead of the tree, so that the tree and its repair see the final scan loads
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/tile/scan.tcl
export SCAN_CHAINS = 4
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/$(DESIGN_NAME)_scan_chains.json
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_L

# Build the tree from one strong buffer, in SLVT
# The top's far tile column reaches its clock pin at about 416 ps, and the tile's own insertion (285 ps in LVT,
# tile-pass-2) then takes its flops past the 600 ps insertion target. The SLVT buffer is the faster of the two.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# Keep slack from the tree on
# Hold margin covers the top's flat timing, which reads hold inside a block a few ps worse. Setup margin
# covers the wire estimate after global routing, which was 4 ps short of extraction on the divider's quotient nets.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20

# Read the constraints again once the tree is built, so that port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/tile/clock.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
