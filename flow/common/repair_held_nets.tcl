# Repair the nets of the ports that the functional constraints hold, then hold them again
#
# Register clones and scan stitching after placement add loads to the scan enable tree that repair_design built
# in placement, and the tree's leaves then broke the 320 ps slew limit on clone SE pins (369 ps after the tile's
# tree, tile-pass-3 trial). The functional constraints of both levels hold each of these ports at 0, and the
# next step reads the constraints afresh in any case.
source $::env(PROJECT_ROOT)/flow/common/free_held_ports.tcl
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach port_name $::env(FREE_HELD_PORTS) {
  set_case_analysis 0 [get_ports $port_name]
}
