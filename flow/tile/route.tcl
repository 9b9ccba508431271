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
