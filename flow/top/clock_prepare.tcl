# Top clock tree preparation

set clock_block [ord::get_db_block]
set clock_db [ord::get_db]

# Estimate clock wires with the resistance and capacitance that extraction gave top-pass-6's routed trunk
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RESISTANCE) -capacitance $::env(CLOCK_WIRE_CAPACITANCE)

source $::env(PROJECT_ROOT)/flow/common/clock_balance.tcl

# Find the point at a distance along a path of corners, or nothing past its end
proc path_point { corners distance } {
  for { set leg 0 } { $leg < [llength $corners] - 1 } { incr leg } {
    lassign [lindex $corners $leg] x0 y0
    lassign [lindex $corners [expr { $leg + 1 }]] x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    if { $distance <= $length } {
      set fraction [expr { $length ? double($distance) / $length : 0.0 }]
      return [list [expr { int($x0 + $fraction * ($x1 - $x0)) }] [expr { int($y0 + $fraction * ($y1 - $y0)) }]]
    }
    set distance [expr { $distance - $length }]
  }
  return ""
}

# Lay trunk buffers one step apart along a path, starting at its first corner, and return the last net
proc lay_path { name corners feed } {
  set step [ord::microns_to_dbu $::env(CLOCK_TRUNK_STEP)]
  set net $feed
  for { set index 0 } { [set point [path_point $corners [expr { $index * $step }]]] ne "" } { incr index } {
    set net [clock_buffer $::env(CLOCK_TRUNK_BUFFER) ${name}_$index {*}$point $net]
  }
  return $net
}

# Drop the forwarded clock until the constraints are read again after the tree
# It shares its net with aclk, and the tree builder stops on a net with two clocks (CTS-0114).
delete_generated_clock [get_clocks s_axi_aclk]

# Take the SRAM and tile clock pins off their nets until the register tree is built
# Given both, the tree builder pads every register branch to the tiles' internal insertion with delay buffers
# (1,837 of them) and clocks the SRAMs with the tiles, well before the flops that they talk to. The clock step
# connects the tiles to the binary trunk and gives the SRAMs their own taps.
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

# Find the tile array, its columns and the central channel
set array_west ""
set array_east ""
set channel_bottom ""
set channel_top ""
set column_xs {}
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
  set column_x [[$inst findITerm clk] getBBox]
  set column_x [expr { ([$column_x xMin] + [$column_x xMax]) / 2 }]
  if { $column_x ni $column_xs } {
    lappend column_xs $column_x
  }
}
set column_xs [lsort -integer $column_xs]
set channel_y [expr { ($channel_bottom + $channel_top) / 2 }]
set core [$clock_block getCoreArea]
set hub_x [expr { $array_west - [ord::microns_to_dbu 3] }]
set east_x [expr { ($array_east + [$core xMax]) / 2 }]
set center_x [expr { ([lindex $column_xs 0] + [lindex $column_xs end]) / 2 }]

# Lay the trunk from the clock pin along the south edge, up the hub's east side and along the channel to the
# middle of the array, where every branch starts
set port_net [[$clock_block findBTerm clk] getNet]
$port_net setSigType CLOCK
set register_pins {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend register_pins $iterm
    $iterm disconnect
  }
}
set port_box [[$clock_block findBTerm clk] getBBox]
set trunk_corners [list [list [$port_box xMin] [$core yMin]] [list $hub_x [$core yMin]] [list $hub_x $channel_y] \
  [list $center_x $channel_y]]
set trunk_end [lay_path clock_trunk $trunk_corners $port_net]
puts "Clock preparation: trunk laid from the clock pin to x [format %.1f [ord::dbu_to_microns $center_x]] um"

# Split the trunk into equal halves until each branch reaches one tile column
# Each half gets a buffer at its parent's point that drives the wire to the middle of the half, so every column
# tap is the same number of buffers and the same length of wire from the middle of the array, though the
# wires double back along the channel. Each column tap drives the clock pins of its column's two tiles.
set ::column_nets {}
proc split_columns { name feed at_x y xs } {
  if { [llength $xs] == 1 } {
    set net [clock_buffer $::env(CLOCK_TAP_BUFFER) clock_column_$name [lindex $xs 0] $y $feed]
    lappend ::column_nets [list [lindex $xs 0] $net]
    return
  }
  set half [expr { [llength $xs] / 2 }]
  set index 0
  foreach part [list [lrange $xs 0 [expr { $half - 1 }]] [lrange $xs $half end]] {
    set net [clock_buffer $::env(CLOCK_TRUNK_BUFFER) clock_split_$name$index $at_x $y $feed]
    split_columns $name$index $net [expr { ([lindex $part 0] + [lindex $part end]) / 2 }] $y $part
    incr index
  }
}
split_columns "" $trunk_end $center_x $channel_y $column_xs
puts "Clock preparation: [llength $::column_nets] column taps on a binary trunk from x\
  [format %.1f [ord::dbu_to_microns $center_x]] um"

# Run the hub's and the east strip's branches from the middle of the array, so that they share the trunk with the
# tiles
# The hub's branch doubles back along the channel. Its wire stands in for part of the delay that the tiles'
# own trees add, and it drifts with the trunk between corners and between estimate and extraction.
proc clock_tap { name x y feed } {
  set block [ord::get_db_block]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)] clock_tap_$name]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  place_in_rows [list $tap]
  [$tap findITerm A] connect $feed
  set net [clock_net clock_$name]
  [$tap findITerm Y] connect $net
  return $net
}
set ::hub_branch [lay_path clock_hub_branch [list [list $center_x $channel_y] [list $hub_x $channel_y]] $trunk_end]
set hub_net [clock_tap hub $hub_x $channel_y $::hub_branch]
set east_branch [lay_path clock_east_branch [list [list $center_x $channel_y] [list $east_x $channel_y]] $trunk_end]
set east_net [clock_tap east $east_x $channel_y $east_branch]

# Move the registers to the taps: the hub's to the hub tap, the east strip's to the east tap, and those placed
# among the tiles to a tap beside their column's tap, on the same branch
# The clock gates are held off the tree, since the clock step feeds each from the hub's branch on its own.
set channel_nets [dict create]
set counts [dict create hub 0 east 0 channel 0]
set ::held_gates {}
foreach iterm $register_pins {
  set x [lindex [[$iterm getInst] getLocation] 0]
  if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    lappend ::held_gates [[$iterm getInst] getName]
  } elseif { $x < $array_west } {
    $iterm connect $hub_net
    dict incr counts hub
  } elseif { $x > $array_east } {
    $iterm connect $east_net
    dict incr counts east
  } else {
    set nearest ""
    foreach tap $::column_nets {
      lassign $tap column_x net
      if { $nearest eq "" || abs($x - $column_x) < abs($x - $nearest) } {
        set nearest $column_x
        set nearest_net $net
      }
    }
    if { ![dict exists $channel_nets $nearest] } {
      foreach column_iterm [$nearest_net getITerms] {
        if { [$column_iterm isOutputSignal] } {
          set feed [[[$column_iterm getInst] findITerm A] getNet]
        }
      }
      dict set channel_nets $nearest [clock_tap channel_[dict size $channel_nets] $nearest $channel_y $feed]
    }
    $iterm connect [dict get $channel_nets $nearest]
    dict incr counts channel
  }
}
puts "Clock preparation: [dict get $counts hub] clock pins on the hub tap, [dict get $counts east] on the east tap,\
  [dict get $counts channel] on [dict size $channel_nets] channel taps, [llength $::held_gates] clock gates held"

# Give the clock gates the same cells as the rest of the tree, so that gated and free branches scale alike
# between corners, and the drive for the tree below them
set gate_master [$clock_db findMaster $::env(CLOCK_GATE_CELL)]
set gate_index 0
set tree_nets [list clock_hub clock_east]
dict for {x net} $channel_nets {
  lappend tree_nets [$net getName]
}
foreach inst [$clock_block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
    set net [[$inst findITerm GCLK] getNet]
    # Rename the gated net, since the builder's list of nets takes no escaped names
    $net rename clock_gated_$gate_index
    lappend tree_nets clock_gated_$gate_index
    incr gate_index
  }
}
puts "Clock preparation: $gate_index clock gates now [$gate_master getName]"

# Name the nets that the tree builder is to build, and keep it off the trunk
lappend tree_nets [[[[$clock_block findInst u_aclk_buffer.u_buffer] findITerm Y] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CLOCK_TREE_BUFFERS) \
  -root_buf $::env(CLOCK_TAP_BUFFER) -clk_nets [join $tree_nets]]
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
