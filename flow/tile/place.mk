# Tile placement settings

export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Connect supplies of the cells that each step adds
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/supplies.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/supplies.tcl

# Give the scan enable net its buffer tree, which the functional constraints' case analysis would keep from repair
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/free_held_ports.tcl
export FREE_HELD_PORTS = scan_en

# Clone registers of high fanout from their placed loads, then connect supplies
# Every later repair keeps from cloning gates, since a cloned gate adds a load to the register that drives it.
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/tile/clone.tcl
export REGISTER_LOADS_MAX = 24
export CLONE_GROUP_LOADS = 20
export SKIP_GATE_CLONING = 1
