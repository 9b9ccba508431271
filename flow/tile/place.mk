# Tile placement settings

export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100

# Repair slew and capacitance with margins, for the rise from estimated to extracted parasitics
# tile-pass-3, which had none, failed the 320 ps slew limit on 240 pins at the slow corner after routing (up to
# 387 ps, signoff-tile-4), mostly register clone outputs and their inverters that drive the lattice file's rows.
export SLEW_MARGIN = 25
export CAP_MARGIN = 10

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
