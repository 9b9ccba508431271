# Top floorplan hook

# Swap flops for scan flops
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl

# Keep the aclk buffer, which the constraints name as the root of aclk
set_dont_touch [get_cells {u_aclk_buffer.u_buffer}]
