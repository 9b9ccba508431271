# Tile routing settings

# Lift global routes off M2 and M3
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/tile/route.tcl

# Skip the antenna repair after detailed routing: the kit has no antenna diode (GRT-0246), the router's
# check found no net or pin violation on tile-pass-1 or tile-pass-2, and on tile-pass-2 the stage was still in
# the repair step when the run was stopped, long after routing had ended at no violation. The check still
# runs and writes reports/drt_antennas.log (33 minutes on tile-pass-2).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
