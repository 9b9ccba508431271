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
# The moved cells are noted, so that the buffers on their nets can be taken out once all have moved.
set ::port_moved {}
proc move_cells { cells x y } {
  set count 0
  foreach cell [lsort -unique $cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst ne "NULL" } {
      $inst setLocation $x $y
      lappend ::port_moved $inst
      incr count
    }
  }
  return $count
}

# Tell a buffer that timing-driven global placement inserted
proc placement_buffer { inst } {
  return [expr { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [regexp {^place[0-9]+$} [$inst getName]] }]
}

# Find the net at the root of a buffer tree that global placement built, from a net inside it
proc placement_root { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![placement_buffer $driver] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Take out the buffers that global placement put below a net, joining their loads to the net
# Those buffers stand where the moved cells' nets ran before the move: left in, the credit register's output ran
# from the middle of the die back to the east edge and then to the hub, -512.8 ps at SS in top-pass-9's global
# route. The placement step's repair then buffers the nets again from the cells' new places.
proc remove_placement_buffers { net } {
  set removed 0
  set changed 1
  while { $changed } {
    set changed 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![placement_buffer $inst] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" && [llength [$output getBTerms]] > 0 } {
        continue
      }
      $iterm disconnect
      if { $output ne "NULL" } {
        foreach load [$output getITerms] {
          if { [$load getInst] ne $inst } {
            $load disconnect
            $load connect $net
          }
        }
      }
      odb::dbInst_destroy $inst
      if { $output ne "NULL" } {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
      break
    }
  }
  return $removed
}

proc remove_moved_cells_buffers {} {
  set roots [dict create]
  foreach inst [lsort -unique $::port_moved] {
    foreach iterm [$inst getITerms] {
      # Leave the scan enable's tree and the scan inputs alone, which the moves do not change
      set net [$iterm getNet]
      if { [[$iterm getMTerm] getName] in {SE SI} || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set root [placement_root $net]
      dict set roots [$root getName] $root
    }
  }
  set removed 0
  dict for {name net} $roots {
    incr removed [remove_placement_buffers $net]
  }
  puts "Port registers: $removed global placement buffers taken off [dict size $roots] nets of the moved cells"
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

# Move the core reset synchronizer and its test multiplexer to the hub's east side, where the central channel
# starts
# Its output clears the tiles' reset registers in the central channel, the result register in the east strip and
# the hub's logic in one cycle. Global placement put it by the rst_n pin in the hub's southwest corner, 571 um
# from tile 3's reset register and 630 um from the result register, which missed setup there by 96.6 and 105.4 ps
# at SS in top-pass-7's global route. From the channel's mouth these are 455 and 514 um, and the job and fill
# ready outputs, which the same net gates, stay within 140 um of their pins.
proc place_reset_synchronizer { x_um y_um } {
  set block [ord::get_db_block]
  set net [get_nets -quiet core_reset_n]
  if { [llength $net] != 1 } {
    utl::error FLW 9502 "No net core_reset_n to find the core reset synchronizer by"
  }
  set flops [get_cells -quiet u_core_reset_sync.*]
  set stage {}
  foreach cell $flops {
    if { [regexp {stage_q\\?\[1\\?\]} [get_full_name $cell]] && [string match DFF* [get_property $cell ref_name]] } {
      lappend stage $cell
    }
  }
  if { [llength $stage] != 1 } {
    utl::error FLW 9503 "Expected one flop as the synchronizer's last stage, found [llength $stage]"
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set outputs [get_pins -of_objects $stage -filter "direction == output"]
  set moved [concat $flops [get_cells -of_objects $driver] [cells_between $outputs $driver ""]]
  set x [ord::microns_to_dbu $x_um]
  set y [ord::microns_to_dbu $y_um]
  set count [move_cells $moved $x $y]
  puts [format "Port registers: core reset synchronizer, %d cells moved to (%.1f, %.1f)" $count $x_um $y_um]
}

set port_north [[[ord::get_db_block] findInst u_tile0] getBBox]
set port_south [[[ord::get_db_block] findInst u_tile4] getBBox]
place_reset_synchronizer [expr { $::env(HUB_WIDTH) - 4.0 }] \
  [ord::dbu_to_microns [expr { ([$port_north yMin] + [$port_south yMax]) / 2 }]]

place_register_by_port res_credit {u_dispatcher.credit_in_q*}

# Move the credit register on along its way to the dispatcher, into the central channel
# Beside the res_credit pin on the east edge, the register's output crossed the whole die to the dispatcher's
# credit counter in the hub with the counter's logic behind it: -126.6 ps at SS in top-pass-8's global route.
# Halfway, the input leg from the pin had 300 ps of slack and the output leg 107 ps (ideal clock, placement, in a
# trial on top-pass-7's placement), so the register stands at 40% of the 480 um from the hub's edge, leaving the
# counter's logic the shorter leg. The port's input buffer stays by the pin.
proc place_register_midway { register_pattern x_um y_um } {
  set register [port_register $register_pattern]
  set count [move_cells [list $register] [ord::microns_to_dbu $x_um] [ord::microns_to_dbu $y_um]]
  puts [format "Port registers: %s moved to (%.1f, %.1f)" [get_full_name $register] $x_um $y_um]
}
set credit_port [[[ord::get_db_block] findBTerm res_credit] getBBox]
place_register_midway {u_dispatcher.credit_in_q*} \
  [expr { $::env(HUB_WIDTH) + 0.4 * ([ord::dbu_to_microns [$credit_port xMin]] - $::env(HUB_WIDTH)) }] \
  [ord::dbu_to_microns [expr { ([$port_north yMin] + [$port_south yMax]) / 2 }]]
for { set tile 0 } { $tile < 8 } { incr tile } {
  place_register_by_tile_pin u_tile$tile rst_n "tile_reset_n_q\[$tile\]*"
}

remove_moved_cells_buffers
