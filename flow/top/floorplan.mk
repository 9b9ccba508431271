# Top floorplan settings

# Size the die, 2:1 with the long side east-west
# Height: two tile rows of 130.68 um, a central channel of 5.67 um and 0.81 um margins.
# Width: a hub of 53.892 um, four tile columns, three plain channels of 3.456 um, an east strip of 4.32 um
# and 1.08 um margins.
export DIE_AREA = 0 0 537.3 268.65
export CORE_AREA = 1.08 0.81 536.22 267.84
export HUB_WIDTH = 53.892
export HUB_GAP = 8.64
export PLAIN_CHANNEL = 3.456
export BANK_GAP = 1.08
# The register files' south edges stand 1.08 um inside an M8 VSS stripe of the core grid: at 12.0 um they lay
# 0.018 um inside its north edge, where pdngen joined the register files' M7 straps to it by one row of V7 cuts
# that stuck out of the stripe (V7.AUX.1 in signoff-top-2 and signoff-top-3).
export QUEUE_GAP = 13.08
export QUEUE_SPACING = 6.48

# Keep cell rows 1.08 um clear of every macro
# A plain channel then keeps 1.296 um of rows, where the tie cells of the tiles' unused lane inputs sit beside
# their pins. The central channel keeps 3.51 um of rows for the clock trunk.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_KEEP_OUT = 1.0

# Hooks of the floorplan stage
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/top/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/top/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/top/macros.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/top/pdn.tcl

# Put scan_en on every scan flop
# The divider and the two synchronizers clocked by their own reset pins stay plain, as the plan requires.
export SCAN_ENABLE_PORT = scan_en
export SCAN_EXCLUDE = aclk_q$$_DFF_P_ u_divider_run_sync.* u_axi_reset_sync.* u_core_reset_sync.*

# Place pins on M4 and M6 at the west and east edges, M5 and M7 at the south edge
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Route signals on M2 to M7, leaving M8 and M9 to the power grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Route clock nets on M4 to M7
# Held to M6 and M7, the clock nets took 2,012 of 2,925 overflow in global route (top-grt-5): each gated lane
# clock reached its 67 flops by the two top layers, which the tiles block east of the hub.
export MIN_CLK_ROUTING_LAYER = M4
