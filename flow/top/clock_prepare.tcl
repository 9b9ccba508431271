# Top clock tree preparation

set clock_block [ord::get_db_block]
set clock_db [ord::get_db]

# Estimate clock wires on the layer that they are routed on, rather than with the platform's average of 51 ohm/um
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Move cells that stand off the rows onto the nearest row
# The tree builder puts branch buffers where the tree's geometry falls, often inside a tile or in the 6 um
# strip between the lattice banks and the tiles, farther from any row than the legalizer will move a cell.
proc place_in_rows { insts } {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }
  set moved 0
  foreach inst $insts {
    if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rows {
      set row_x [expr { min(max($x, [$row xMin]), [$row xMax] - $width) }]
      set row_y [$row yMin]
      set distance [expr { abs($row_x - $x) + abs($row_y - $y) }]
      if { $best eq "" || $distance < $best } {
        set best $distance
        set best_x $row_x
        set best_y $row_y
      }
      if { $distance == 0 } {
        break
      }
    }
    if { $best > 0 } {
      $inst setLocation $best_x $best_y
      incr moved
    }
  }
  return $moved
}

# Drop the forwarded clock until the constraints are read again after the tree
# It shares its net with aclk, and the tree builder stops on a net with two clocks (CTS-0114).
delete_generated_clock [get_clocks s_axi_aclk]

# Take the SRAM and tile clock pins off their nets until the register tree is built
# Given both, the tree builder pads every register branch to the tiles' internal insertion with delay buffers
# (1,837 of them) and clocks the SRAMs with the tiles, well before the flops that they talk to. The clock step
# gives the tiles and the SRAMs taps on the trunk and delays each branch as a whole.
set ::held_clock_pins {}
foreach inst [$clock_block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni {sado_tile fakeram_256x64 fakeregfile_64x64} } {
    continue
  }
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    lappend ::held_clock_pins [list $master [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock preparation: [llength $::held_clock_pins] tile and SRAM clock pins held off the tree"

# Find the central channel and the east strip from the tiles
set array_west ""
set array_east ""
set channel_bottom ""
set channel_top ""
foreach inst [$clock_block getInsts] {
  if { [[$inst getMaster] getName] ne "sado_tile" } {
    continue
  }
  set box [$inst getBBox]
  set array_west [expr { $array_west eq "" ? [$box xMin] : min($array_west, [$box xMin]) }]
  set array_east [expr { $array_east eq "" ? [$box xMax] : max($array_east, [$box xMax]) }]
  if { [$inst getOrient] eq "MX" } {
    set channel_bottom [expr { $channel_bottom eq "" ? [$box yMax] : max($channel_bottom, [$box yMax]) }]
  } else {
    set channel_top [expr { $channel_top eq "" ? [$box yMin] : min($channel_top, [$box yMin]) }]
  }
}
set channel_y [expr { ($channel_bottom + $channel_top) / 2 }]
set core [$clock_block getCoreArea]
set east_x [expr { ($array_east + [$core xMax]) / 2 }]

# Lay the trunk from the clock pin up the hub's east side and along the central channel to the east strip
# The buffers stand one step apart along the path. Each trunk net is named by its buffer's place along it.
set port_net [[$clock_block findBTerm clk] getNet]
set port_box [[$clock_block findBTerm clk] getBBox]
set corners [list [list [$port_box xMin] [$core yMin]] [list [expr { $array_west - 3000 }] $channel_y] [list $east_x $channel_y]]
set step [ord::microns_to_dbu $::env(CLOCK_TRUNK_STEP)]
proc trunk_point { corners distance } {
  for { set leg 0 } { $leg < [llength $corners] - 1 } { incr leg } {
    lassign [lindex $corners $leg] x0 y0
    lassign [lindex $corners [expr { $leg + 1 }]] x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    if { $distance <= $length } {
      set fraction [expr { double($distance) / $length }]
      return [list [expr { int($x0 + $fraction * ($x1 - $x0)) }] [expr { int($y0 + $fraction * ($y1 - $y0)) }]]
    }
    set distance [expr { $distance - $length }]
  }
  return ""
}
set ::trunk_nets [list [list 0 [$port_net getName]]]
set input $port_net
for { set index 0 } { [set point [trunk_point $corners [expr { $index * $step }]]] ne "" } { incr index } {
  set buffer [odb::dbInst_create $clock_block [$clock_db findMaster $::env(CLOCK_TRUNK_BUFFER)] clock_trunk_$index]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  place_in_rows [list $buffer]
  [$buffer findITerm A] connect $input
  set input [odb::dbNet_create $clock_block clock_trunk_net_$index]
  [$buffer findITerm Y] connect $input
  lappend ::trunk_nets [list [lindex $point 0] [$input getName]]
}
puts "Clock preparation: [llength $::trunk_nets] trunk nets from the clock pin to the east strip"

# Move the registers from the clock pin to taps: the hub's at the trunk's first buffer, the east strip's at the
# trunk's end, and one in the central channel for each tile column that has registers beside it
# The tree builder then gives each its own tree, and each tree stays in its own region. With the array's
# registers on the hub's tree, that tree reached 230 um into the channel, and one of its branches took 143 ps
# in a single long-wire buffer (top-pass-1's first global route, where the fill buffer's head address
# registers, clocked on that branch, missed setup by 274.4 ps after hold repair).
proc clock_tap { name x y input } {
  set block [ord::get_db_block]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)] clock_tap_$name]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  place_in_rows [list $tap]
  [$tap findITerm A] connect $input
  set net [odb::dbNet_create $block clock_$name]
  [$tap findITerm Y] connect $net
  return $net
}
# The hub's tap hangs on the port net beside the first trunk buffer. Hung on the first trunk net, it made that
# net a root wire, and the tree builder's long-wire repair put a buffer into the trunk (41 ps more to every
# tile, top-pass-1's first clock tree stage).
set register_pins {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_trunk_0" } {
    lappend register_pins $iterm
  }
}
set hub_net [clock_tap hub {*}[[$clock_block findInst clock_trunk_0] getLocation] $port_net]
set east_net [clock_tap east $east_x $channel_y $input]
set column_xs {}
foreach inst [$clock_block getInsts] {
  if { [[$inst getMaster] getName] eq "sado_tile" } {
    set box [$inst getBBox]
    set column_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { $column_x ni $column_xs } {
      lappend column_xs $column_x
    }
  }
}
set column_xs [lsort -integer $column_xs]
set channel_nets [dict create]
set counts [dict create hub 0 east 0 channel 0]
foreach iterm $register_pins {
  $iterm disconnect
  set x [lindex [[$iterm getInst] getLocation] 0]
  # A clock gate stays on the hub's tap, where the clock step balances the gated branches against the hub
  if { $x < $array_west || [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    $iterm connect $hub_net
    dict incr counts hub
  } elseif { $x > $array_east } {
    $iterm connect $east_net
    dict incr counts east
  } else {
    set column 0
    for { set index 1 } { $index < [llength $column_xs] } { incr index } {
      if { abs($x - [lindex $column_xs $index]) < abs($x - [lindex $column_xs $column]) } {
        set column $index
      }
    }
    if { ![dict exists $channel_nets $column] } {
      set column_x [lindex $column_xs $column]
      set feed ""
      foreach entry $::trunk_nets {
        if { [lindex $entry 0] <= $column_x } {
          set feed [$clock_block findNet [lindex $entry 1]]
        }
      }
      dict set channel_nets $column [clock_tap channel_$column $column_x $channel_y $feed]
    }
    $iterm connect [dict get $channel_nets $column]
    dict incr counts channel
  }
}
puts "Clock preparation: [dict get $counts hub] clock pins on the hub tap, [dict get $counts east] on the east tap,\
  [dict get $counts channel] on [dict size $channel_nets] channel taps"

# Name the nets that the tree builder is to build, and keep it off the trunk
# Left to find them itself, it builds a tree on every trunk net that has a tap. The gated clock nets are
# renamed, since the builder's list of nets takes no escaped names.
set tree_nets [list clock_hub clock_east]
dict for {column net} $channel_nets {
  lappend tree_nets [$net getName]
}
set gate_index 0
foreach inst [$clock_block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm GCLK] getNet]
    $net rename clock_gated_$gate_index
    lappend tree_nets clock_gated_$gate_index
    incr gate_index
  }
}
lappend tree_nets [[[[$clock_block findInst u_aclk_buffer.u_buffer] findITerm Y] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -obstruction_aware -clk_nets [join $tree_nets]]
puts "Clock preparation: trees for [join $tree_nets]"

# Put the tree builder's buffers on rows before the flow legalizes them, and keep the taps on the trunk
# The tree builder moves a root net's driver to the root of the tree that it builds: it put the hub's tap 180 um
# from the clock pin, and the wire to it then took a long-wire repair buffer and 29 ps more at the clock port
# (top-pass-1's second clock tree trial). The taps go back beside their trunk nets.
rename clock_tree_synthesis clock_tree_synthesis_unplaced
proc clock_tree_synthesis { args } {
  set before [dict create]
  set taps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
    if { [string match clock_tap_* [$inst getName]] } {
      dict set taps [$inst getName] [$inst getLocation]
    }
  }
  clock_tree_synthesis_unplaced {*}$args
  dict for {name location} $taps {
    set inst [[ord::get_db_block] findInst $name]
    if { [$inst getLocation] ne $location } {
      puts "Clock preparation: $name moved back from [$inst getLocation] to $location"
      $inst setLocation {*}$location
    }
  }
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dict exists $before [$inst getName]] } {
      lappend added $inst
    }
  }
  puts "Clock preparation: [place_in_rows $added] of [llength $added] new clock cells moved onto rows"
}
