# Top global placement hook

# Connect supplies of the port buffers
source $::env(PROJECT_ROOT)/flow/common/supplies.tcl

# Stitch the scan chains by location
source $::env(PROJECT_ROOT)/flow/top/scan_stitch.tcl
