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
