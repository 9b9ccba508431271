# Tile routing settings

# Lift global routes off M2 and M3
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/tile/route.tcl

# Skip the antenna repair after detailed routing: the kit has no antenna diode (GRT-0246), the router's
# check found no net or pin violation on tile-pass-1 or tile-pass-2, and on tile-pass-2 the stage was still in
# the repair step when the run was stopped, long after routing had ended at no violation. The check still
# runs and writes reports/drt_antennas.log (33 minutes on tile-pass-2).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Repair setup at global route to this margin (ps), below the tree stage's 20 ps
# tile-pass-6's routed sign-off read setup 15.6 ps better than its global route (+35.8 against +20.2 ps), and the
# repair's buffers and upsizing at 20 ps took the tile's cells to 58.01% of the core on tile-pass-7's tree.
export GRT_SETUP_SLACK_MARGIN = 10

