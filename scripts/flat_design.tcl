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

# Read the nets that cross a tile's edge, joined from both levels
# Neither level's file reaches such a net on its own, and without this file it was timed with its pin loads
# alone: 3.7 fF for 22 fF on a tile's clock net and 0.4 fF for 7.9 fF on a scan output (top-pass-6).
set boundary_spef $::env(BOUNDARY_SPEF)
if { ![file exists $boundary_spef] } {
  puts "FAIL flat_design: no joined parasitics of the tile edge nets in $boundary_spef"
  exit 1
}
read_spef $boundary_spef
puts "flat_design: tile edge parasitics $boundary_spef"

# Find whether the top has a clock tree
# Registers on the clk port's own net show that it has none yet. The SDC's port budgets follow the tree
# only when ::clock_tree_built is set before it is read.
set ::clock_tree_built 1
foreach pin [get_pins -of_objects [get_nets clk]] {
  if { [get_property $pin is_register_clock] } {
    set ::clock_tree_built 0
  }
}

# Release the clock gates' test enable in shift mode
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every gated register
# untimed. Held at 0 instead, the gate passes the clock by the same arc, and warning 1521 says so for each gate.
# It is set ahead of the constraints, so that the port budgets count the gated registers in the mean arrival.
if { $::env(CHECK_MODE) eq "shift" } {
  suppress_msg 1521
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  puts "flat_design: test enable released on [llength $gates] clock gates"
}

# Read the top's constraints for the mode, without the forwarded AXI clock and its port budgets
# With the tiles' netlists linked, OpenSTA's timing search with the generated clock s_axi_aclk on the output port
# did not end in 20 minutes (top-pass-6, SS, both with -divide_by 1 and with -combinational), where the same
# constraints without it took 97 s. The AXI4-Lite ports lie at the top alone, where sign-off times them with the
# tiles as macros; this check times the rest, across the hierarchy.
source [file join [file dirname [info script]] sdc_without.tcl]
read_sdc_without $::env(TOP_SDC) {^(create_generated_clock -name s_axi_aclk |set_(input|output)_delay -clock s_axi_aclk )} 5 \
  $::env(TOP_SDC_COPY)
puts "flat_design: constraints $::env(TOP_SDC), without the forwarded AXI clock s_axi_aclk and its 4 port budgets"

# Leave the port paths to sign-off
# The budgets count from the register nearest the mean clock arrival, which sign-off takes over the top's own
# registers, the tiles being macros there. Linked flat, the mean counts every tile flop too and picks another
# register, so port paths here would be judged against other budgets (top-pass-6 at global route: -121 ps of
# hold from fill_addr[6], a path at 0.0 ps with the top alone at FF). Paths between registers, the tiles'
# included, are what this check adds.
set data_inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni {clk} } {
    lappend data_inputs $port
  }
}
set_false_path -from $data_inputs
set_false_path -to [all_outputs]
puts "flat_design: paths from [llength $data_inputs] input ports and to [llength [all_outputs]] output ports left to sign-off"

# Propagate the clocks through a built tree, and keep them ideal before it
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
  puts "flat_design: clocks propagated through the built tree"
} else {
  puts "flat_design: no clock tree at the top, so the clocks are ideal"
}
