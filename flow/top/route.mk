# Top routing settings

# Set the routing layers ahead of global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top/route.tcl

# Give M8 and M9 a resistance, which the platform leaves out, before the final report analyzes the grid
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/top/final.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/top/final_timing.tcl

# Merge the tile's own layout into the top's GDS
# The SRAM views of the kit have no layout, so their cells stay empty.
export ADDITIONAL_GDS = $(BUILD_ROOT)/tile/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Repair at global route in the top's own sessions, one corner and mode each (flow/top/grt_repair.tcl), in place
# of the flow's repair there
export SKIP_INCREMENTAL_REPAIR = 1

# Repair margins at global route
# Hold is repaired with margin for the rise from global-route estimates to extracted parasitics. On top-pass-6 the
# extracted hold slack lay below the estimate by 42 ps at SS and 13 ps at FF for one endpoint in twenty, and by
# 40 ps at SS for half the core outputs. The estimate puts their east clock branch 96 ps late at SS, and the other
# branches 49 to 79 ps.
export GRT_REPAIR_SETUP_MARGIN = 5
# Repair slew at global route to 55% of the limit
# The global routes' estimate read 193 ps of slew at SS on the 126 um net7235 (placement buffer to _16595_/B in the
# east strip), which the margin of 35% let pass; extracted after detailed routing it was 324.4 ps (signoff-top-3,
# limit 320 ps), 1.68 times the estimate. A margin of 45% asks for 176 ps on the estimate.
export GRT_REPAIR_SLEW_MARGIN = 45
export GRT_REPAIR_HOLD_MARGIN_SLOW = 40
export GRT_REPAIR_HOLD_MARGIN_FAST = 15
# The core outputs' hold is repaired 15 ps further in the sessions with the fast corner: their routed hold lay
# 21 ps below the global-route estimate at FF in top-pass-10 (-6.0 ps on res_data).
export GRT_REPAIR_OUTPUT_HOLD_MARGIN = 15

# Hold margins of the repair on the routed database
# Sign-off's extraction read the core outputs' hold 12 ps lower at SS and 5 ps lower at FF than the flow's own on
# top-pass-6's route, and the scan inputs within 2 ps.
export ECO_HOLD_MARGIN_SLOW = 15
export ECO_HOLD_MARGIN_FAST = 8

# Skip the antenna repair after detailed routing, as in the tile: the kit has no antenna diode (GRT-0246), so the
# repair has no cell to insert and can only repeat the detailed route. The router's antenna check still runs
# and writes reports/drt_antennas.log, and the sign-off command judges antennas on the GDS.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# End detailed routing after its 20th iteration
# top-pass-6 had 4 violations from its 11th iteration on, each a top wire on M6 within 13 nm of a routing strip
# beside a tile's west edge (flow/top/route.tcl), whose real neighbour, the tile's own layout, lies 0.2 um
# further. Its later iterations took up to 15 minutes each without clearing them, as top-pass-3's and
# top-pass-5's had at the tiles' edges. Sign-off's DRC on the GDS judges the layout without the strips.
export DETAILED_ROUTE_END_ITERATION = 20
