# Top clock tree settings

# Read the constraints again once the tree is built, so that port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/top/clock.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
