# Flat top with its eight tiles

# Read the corner's libraries
# Warning 1212 is the kit's own Liberty, which gives some timing groups on output pins.
puts "flat_design: $::env(CHECK_CORNER) corner, $::env(CHECK_MODE) mode"
suppress_msg 1212
foreach file $::env(LIBERTY_$::env(CHECK_CORNER)) {
  read_liberty $file
}

# Link the top with each tile as a hierarchical instance
# No tile Liberty is read, so every u_tile instance links to the tile's netlist rather than to its view.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design sado_top
set hierarchical 0
for {set tile 0} {$tile < 8} {incr tile} {
  set instance [get_cells -quiet u_tile$tile]
  if { [llength $instance] == 1 && [get_property $instance is_hierarchical] } {
    incr hierarchical
  }
}
if { $hierarchical != 8 } {
  puts "FAIL $hierarchical of 8 tile instances link to the tile netlist"
  exit 1
}
puts "flat_design: [llength [get_cells -hierarchical *]] instances, 8 tiles linked"

# Read each level's parasitics
proc parasitics_source { spef } {
  set note $spef.source
  if { [file exists $note] } {
    set channel [open $note]
    set source [string trim [read $channel]]
    close $channel
    return $source
  }
  return "given"
}
set tile_spef $::env(TILE_SPEF_$::env(CHECK_CORNER))
set top_spef $::env(TOP_SPEF_$::env(CHECK_CORNER))
for {set tile 0} {$tile < 8} {incr tile} {
  read_spef -path u_tile$tile $tile_spef
}
puts "flat_design: tile parasitics $tile_spef, [parasitics_source $tile_spef]"
read_spef $top_spef
puts "flat_design: top parasitics $top_spef, [parasitics_source $top_spef]"

# Find whether the top has a clock tree
# Registers on the clk port's own net show that it has none yet. The SDC's port budgets follow the tree
# only when ::clock_tree_built is set before it is read.
set ::clock_tree_built 1
foreach pin [get_pins -of_objects [get_nets clk]] {
  if { [get_property $pin is_register_clock] } {
    set ::clock_tree_built 0
  }
}

# Read the top's constraints for the mode
read_sdc $::env(TOP_SDC)
puts "flat_design: constraints $::env(TOP_SDC)"

# Release the clock gates' test enable in shift mode
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every gated register
# untimed. Held at 0 instead, the gate passes the clock by the same arc, and warning 1521 says so for each gate.
if { $::env(CHECK_MODE) eq "shift" } {
  suppress_msg 1521
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  puts "flat_design: test enable released on [llength $gates] clock gates"
}

# Propagate the clocks through a built tree, and keep them ideal before it
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
  puts "flat_design: clocks propagated through the built tree"
} else {
  puts "flat_design: no clock tree at the top, so the clocks are ideal"
}
