# Tile floorplan settings

# Size the tile from the first synthesis
# It gave 6,732 um2 of cells, and scan flops and their ties add about 710 um2, so 7,440 um2 fill 50.6% of
# this core. Placement repair may then add up to 7 points before the 58% limit.
export DIE_AREA = 0 0 116.64 130.68
export CORE_AREA = 1.08 1.08 115.56 129.6

# Hooks of the floorplan stage
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/tile/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/tile/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/tile/pdn.tcl

# Put scan_en on every scan flop
export SCAN_ENABLE_PORT = scan_en

# Route inside the tile on M2 to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
