# Top port registers

# Find the one scan or plain flop whose name matches a pattern
proc port_register { pattern } {
  set registers {}
  foreach cell [get_cells -quiet $pattern] {
    if { [regexp {^(SDF|DFF)} [get_property $cell ref_name]] } {
      lappend registers $cell
    }
  }
  if { [llength $registers] != 1 } {
    utl::error FLW 9501 "Expected one register as $pattern, found [llength $registers]"
  }
  return [lindex $registers 0]
}

# Move cells to a point, skipping the design itself, which a fanout query returns for a port
proc move_cells { cells x y } {
  set count 0
  foreach cell [lsort -unique $cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst ne "NULL" } {
      $inst setLocation $x $y
      incr count
    }
  }
  return $count
}

# Find the standard cells on paths from some pins to others, leaving out a register and the blocks
proc cells_between { from_pins to_pins register } {
  set to_cells [get_fanin -to $to_pins -only_cells -flat]
  set cells {}
  foreach cell [get_fanout -from $from_pins -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst ne "NULL" && ![[$inst getMaster] isBlock] && $cell ne $register
         && [lsearch -exact $to_cells $cell] >= 0 } {
      lappend cells $cell
    }
  }
  return $cells
}

# Move a port's first register, and the gates between them, beside the port
# The credit register sits in the dispatcher's module, and global placement puts it in the hub, 500 um from the
# res_credit pin on the east edge. Its input then has the port's 545 ps for the whole width of the die
# (trial-top-3: -16.3 ps at placement). From beside the pin, the register has a full cycle for that distance.
proc place_register_by_port { port_name register_pattern } {
  set block [ord::get_db_block]
  set box [[$block findBTerm $port_name] getBBox]
  set core [$block getCoreArea]
  set inset [ord::microns_to_dbu 6.0]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset) }]
  set register [port_register $register_pattern]
  set data_pins {}
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if { ![get_property $pin is_clock] } {
      lappend data_pins $pin
    }
  }
  set moved [concat [list $register] [cells_between [get_ports $port_name] $data_pins $register]]
  set count [move_cells $moved $x $y]
  puts [format "Port registers: %s and %d cells moved beside %s at (%.1f, %.1f)" [get_full_name $register] \
    [expr { $count - 1 }] $port_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Move the register that drives a tile input into the channel beside that pin
# Each tile's reset register takes the core reset from the synchronizer in the hub, and global placement put
# it in the hub too. The far tiles' rst_n then missed the tile's own setup by up to 117 ps (top-grt-8).
# Beside the pin, the long wire lies between the synchronizer and the register, which has a full cycle.
proc place_register_by_tile_pin { tile_name pin_name register_pattern } {
  set block [ord::get_db_block]
  set tile [$block findInst $tile_name]
  set box [[$tile findITerm $pin_name] getBBox]
  set tile_box [$tile getBBox]
  set offset [ord::microns_to_dbu 4.0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [$box yMin] - [$tile_box yMin] < [$tile_box yMax] - [$box yMax] } {
    set y [expr { [$tile_box yMin] - $offset }]
  } else {
    set y [expr { [$tile_box yMax] + $offset }]
  }
  set register [port_register $register_pattern]
  # Take the gates between the register and the pin along: the scan flop has only QN, and its inverter, left in
  # the hub, drew u_tile7's reset back across the die through nine buffers (-245.3 ps, top-grt-9 after the tree).
  set outputs [get_pins -of_objects $register -filter "direction == output"]
  set moved [concat [list $register] [cells_between $outputs [get_pins $tile_name/$pin_name] $register]]
  set count [move_cells $moved $x $y]
  puts [format "Port registers: %s and %d cells moved beside %s/%s at (%.1f, %.1f)" [get_full_name $register] \
    [expr { $count - 1 }] $tile_name $pin_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

place_register_by_port res_credit {u_dispatcher.credit_in_q*}
for { set tile 0 } { $tile < 8 } { incr tile } {
  place_register_by_tile_pin u_tile$tile rst_n "tile_reset_n_q\[$tile\]*"
}
