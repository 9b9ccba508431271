# Tile global route layers

# Move wires off the pin layers
# The first detailed route of the tile met 21,131 violations, most of them end-of-line and short on M2 and M3,
# while global routing left M5 and M6 at a tenth of their tracks. Less M2 and M3 for global routing lifts wires.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2

# Repair the held nets with the others at global route, where the routes show their length
# The functional constraints hold scan_en at 0, so the flow's repair after global routing left its nets alone,
# and the tree stage's repair of them, on placement estimates, left 46 to 50 SE pins over the 320 ps slew limit
# in each corner once routed (up to 439 ps behind a 144 ps wire, signoff-tile-5). The flow's repair of
# slew and capacitance runs here with the case analysis taken off, and its timing repair with it back on.
rename repair_design_helper repair_design_helper_flow
proc repair_design_helper { } {
  foreach port_name $::env(FREE_HELD_PORTS) {
    unset_case_analysis [get_ports $port_name]
  }
  repair_design_helper_flow
  foreach port_name $::env(FREE_HELD_PORTS) {
    set_case_analysis 0 [get_ports $port_name]
  }
}

# Repair hold once more on its own after the flow's repair of setup and hold
# At global route of tile-pass-7 the flow's repair stopped with the scan inputs of a lattice row 47.9 ps short of
# hold (RSZ-0064), behind the 74 ps root wire of the row's clock gate at FF. A repair of hold alone on the same
# routes met the 8 ps margin with 290 buffers.
rename repair_timing_helper repair_timing_helper_flow
proc repair_timing_helper { args } {
  set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
  repair_timing_helper_flow {*}$args
  if { [sta::worst_slack_cmd min] < 1e-12 * $::env(HOLD_SLACK_MARGIN) } {
    repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
}
