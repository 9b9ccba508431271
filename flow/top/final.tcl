# Top final report hook

# Give M8 and M9 the resistance of the extraction rules, since the platform has none and the grid analysis stops without it
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rename each net that shares its name with an instance, or with a port that it does not connect
# The clock step names a buffer and the net that it drives alike (clock_delay_N, clock_leaf_*, clock_cluster_*),
# and a Verilog netlist cannot declare both: Icarus stopped on 287 such names in a scan shift trial on
# top-pass-1's global-route netlist. The forwarded clock port moves to the net of its own buffer, and the
# divided clock's net kept the port's name, so the netlist drove s_axi_aclk from both buffers (unknown in the
# same trial).
set final_block [ord::get_db_block]
set taken_names [dict create]
foreach inst [$final_block getInsts] {
  dict set taken_names [$inst getName] ""
}
foreach bterm [$final_block getBTerms] {
  dict set taken_names [$bterm getName] [$bterm getNet]
}
set renamed {}
foreach net [$final_block getNets] {
  set name [$net getName]
  if { ![dict exists $taken_names $name] || [dict get $taken_names $name] eq $net } {
    continue
  }
  set new_name ${name}_net
  set suffix 0
  while { [$final_block findNet $new_name] ne "NULL" || [dict exists $taken_names $new_name] } {
    incr suffix
    set new_name ${name}_net$suffix
  }
  $net rename $new_name
  lappend renamed $name
}
puts "final: renamed [llength $renamed] nets that shared a name with an instance or with a port of another net\
  ([join [lrange $renamed 0 4] {, }][expr { [llength $renamed] > 5 ? ", ..." : "" }])"

# Take the routing strips beside the tiles' and SRAMs' edges (flow/top/route.tcl) out of the final database
# They only keep the router's wires 0.2 um further from the macros than the macros' own abstracts ask, and are no
# layout. The flow deletes every routing obstruction before it writes the final DEF, but after 6_final.odb, and
# sign-off's routing check reads that database: top-pass-20's router ended with one M6 wire of bus_data_q[135]
# 61 nm from the strip west of tile 4, 0.26 um from the tile's own abstract (signoff-top-9, FAIL in routing).
# Only obstructions that are such a strip go, and the stage stops unless all 108 are found.
set strip_width [ord::microns_to_dbu 0.2]
set macro_edges [dict create]
foreach inst [$final_block getInsts] {
  if { [[$inst getMaster] getName] in {sado_tile fakeram_256x64 fakeregfile_64x64} } {
    set box [$inst getBBox]
    dict set macro_edges [list [expr { [$box xMin] - $strip_width }] [$box yMin] [$box xMin] [$box yMax]] 1
    dict set macro_edges [list [$box xMax] [$box yMin] [expr { [$box xMax] + $strip_width }] [$box yMax]] 1
  }
}
set strips {}
foreach obstruction [$final_block getObstructions] {
  set box [$obstruction getBBox]
  if { [dict exists $macro_edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] } {
    lappend strips $obstruction
  }
}
if { [llength $strips] != 108 } {
  utl::error FLW 9710 "Found [llength $strips] routing strips beside the macros' edges, not 108"
}
foreach obstruction $strips {
  odb::dbObstruction_destroy $obstruction
}
puts "final: took out [llength $strips] routing strips beside the macros' edges"
