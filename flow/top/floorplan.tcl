# Top floorplan hook

# Swap flops for scan flops
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl
