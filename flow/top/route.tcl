# Top global route layers

# Set the clock layers again, since the database keeps those of its floorplan
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Take the tree builder's double spacing off the clock nets
# The gated lane clocks, whose root buffers stand at tile 0's southwest corner, kept about 600 of 1,026
# overflow there with their non-default rule (top-grt-6). The trunk nets have none, since the tree builder
# does not build them.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Route layers: non-default rule taken off $cleared clock nets"


# Put a routing obstruction 0.2 um wide on each of some layers beside the west and east edges of every instance
# of some masters, and stop unless the count is as expected
proc edge_strips { masters layers expected what } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set strip [ord::microns_to_dbu 0.2]
  set strips 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $masters } {
      continue
    }
    set box [$inst getBBox]
    foreach layer_name $layers {
      set layer [$tech findLayer $layer_name]
      odb::dbObstruction_create $block $layer [expr { [$box xMin] - $strip }] [$box yMin] [$box xMin] [$box yMax]
      odb::dbObstruction_create $block $layer [$box xMax] [$box yMin] [expr { [$box xMax] + $strip }] [$box yMax]
      incr strips 2
    }
  }
  if { $strips != $expected } {
    utl::error FLW 9701 "Expected $expected routing strips beside $what, made $strips"
  }
  puts "Route layers: $strips routing obstructions beside $what"
}

# Keep the top's wires on M2, M3, M5 and M6 out of a 0.2 um strip beside each tile's west and east edges
# The tile's abstract fills M1 to M6 with obstructions right up to its edge pins, which lie on M4. In
# top-pass-3 the router brought wires and vias of those layers up to the edge and kept 27 violations of
# spacing and end-of-line rules there until its 44th iteration, when it was ended. With these strips, top-pass-3's
# tree stage routed to no violation in 7 iterations (a trial in a scratch folder, without the repair stage).
# Cells keep 2 um from the macros, so the strips cover no cell pin.
edge_strips sado_tile {M2 M3 M5 M6} 64 "the 8 tiles' pin edges"

# Keep the top's wires on M2 and M3 out of a 0.2 um strip beside each SRAM's west and east edges
# The SRAMs' LEFs cover M1 to M3 with one obstruction over the whole macro. top-pass-15's detailed router ended
# with 4 M2 spacing violations between signal wires and lattice bank 3's east edge, the edge that faces the logic
# (top-pass-12 ended with 2 there), since wire ends came within 15 nm of the obstruction. Cells keep 1.0 um from
# the macros, so the strips cover no cell pin; the SRAMs' own pins lie on M4.
edge_strips {fakeram_256x64 fakeregfile_64x64} {M2 M3} 44 "the 11 SRAMs' edges"
