# Tile scan chains and clock wires

# Stitch the scan chains by location
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# Estimate clock wires on M5
# The platform's clock wire figure of 51 ohm/um is for the thin layers, and the tree is routed higher.
set_wire_rc -clock -layer M5

# Repair the scan enable tree for the clones' and the chains' loads
source $::env(PROJECT_ROOT)/flow/common/repair_held_nets.tcl
