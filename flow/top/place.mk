# Top placement settings

export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Connect supplies of the cells that each step adds
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/supplies.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/supplies.tcl
