# Top scan stitching

set stitch_block [ord::get_db_block]
set stitch_die [$stitch_block getDieArea]

# Port buffers are HB cells, which buffer like BUF cells
proc scan_buffer { inst } {
  return [regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]]
}

# Find the net that drives a net, through buffers, and the pin or port at its source
proc scan_source { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list bterm $bterm $net]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return [list none "" $net]
    }
    set inst [$driver getInst]
    if { ![scan_buffer $inst] } {
      return [list iterm $driver $net]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc scan_center { shape } {
  set box [$shape getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Map a point to its index along a Hilbert curve over the die
proc hilbert_index { x y } {
  set size 256
  set d 0
  for { set s [expr { $size / 2 }] } { $s > 0 } { set s [expr { $s / 2 }] } {
    set rx [expr { ($x & $s) > 0 }]
    set ry [expr { ($y & $s) > 0 }]
    incr d [expr { $s * $s * ((3 * $rx) ^ $ry) }]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr { $size - 1 - $x }]
        set y [expr { $size - 1 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

# Count the flops of one tile chain from the tile's own database
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $::env(SCAN_TILE_ODB)
set tile_flops 0
foreach inst [[[$tile_db getChip] getBlock] getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr tile_flops
  }
}
odb::dbDatabase_destroy $tile_db
set tile_chain_flops [expr { int(ceil($tile_flops / double($::env(SCAN_TILE_CHAINS)))) }]
puts "Scan stitch: $tile_flops tile scan flops, $tile_chain_flops in each of $::env(SCAN_TILE_CHAINS) tile chains"

# Trace each chain back from its scan output through the tile chains joined in the RTL
set chains {}
for { set k 0 } { $k < 8 } { incr k } {
  set port [$stitch_block findBTerm "scan_out\[$k\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    utl::error FLW 9301 "Scan output scan_out\[$k\] has no net"
  }
  set port_net [$port getNet]
  set sink $port
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] && [scan_buffer [$iterm getInst]] } {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  # Take out the buffers that global placement put on the chain's tail net, between the last tile chain and
  # the port buffer, and start the top flops at the tile's own output
  # Those buffers follow the route from the tile to the scan output port in the hub. Left in, the first top
  # flop's scan input came through them: u_tile1's scan_out[3] ran to the port's corner and back to the central
  # channel, -375.9 ps at SS in top-pass-7's global route.
  set tail_net [$sink getNet]
  set removed_buffers 0
  while { 1 } {
    set driver ""
    foreach iterm [$tail_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" || ![scan_buffer [$driver getInst]] || [regexp {^(input|output)[0-9]} [[$driver getInst] getName]] } {
      break
    }
    set loads [expr { [llength [$tail_net getITerms]] - 1 + [llength [$tail_net getBTerms]] }]
    if { $loads != 1 } {
      utl::error FLW 9310 "Buffer [[$driver getInst] getName] on chain $k's tail drives $loads loads, not one"
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    $sink disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $tail_net
    $sink connect $input_net
    set tail_net $input_net
    incr removed_buffers
  }
  puts "Scan stitch: chain $k, $removed_buffers buffers taken off the tail net [$tail_net getName]"
  set segments {}
  lassign [scan_source $tail_net] kind source
  set tail_source $source
  while { $kind eq "iterm" } {
    set inst [$source getInst]
    set pin [[$source getMTerm] getName]
    if { [[$inst getMaster] getName] ne "sado_tile" || ![regexp {^scan_out\[([0-9])\]$} $pin -> tile_chain] } {
      utl::error FLW 9302 "Chain $k ends on [$inst getName]/$pin, which is neither a tile chain nor a scan input"
    }
    set segments [linsert $segments 0 [list [$inst getName] $tile_chain]]
    lassign [scan_source [[$inst findITerm "scan_in\[$tile_chain\]"] getNet]] kind source
  }
  if { $kind ne "bterm" || [$source getName] ne "scan_in\[$k\]" } {
    utl::error FLW 9303 "Chain $k does not start at scan_in\[$k\]: scan outputs are still tied or the tile chains are joined wrongly"
  }
  dict set chains $k [dict create sink $sink tail_net $tail_net segments $segments \
    tail_point [scan_center $tail_source] port_point [scan_center $port] \
    base [expr { [llength $segments] * $tile_chain_flops }] flops {}]
}

# Sort the scan flops by clock domain, each with its scan input still tied
set clk_flops {}
set aclk_flops {}
set clk_names [dict create]
foreach cell [all_registers -clock clk -cells] {
  dict set clk_names [[sta::sta_to_db_inst $cell] getName] 1
}
set aclk_names [dict create]
foreach cell [all_registers -clock aclk -cells] {
  dict set aclk_names [[sta::sta_to_db_inst $cell] getName] 1
}
set die_width [$stitch_die dx]
set die_height [$stitch_die dy]
foreach inst [$stitch_block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set si_net [[$inst findITerm SI] getNet]
  lassign [scan_source $si_net] kind source
  if { $kind ne "iterm" || ![string match TIE* [[[$source getInst] getMaster] getName]] } {
    utl::error FLW 9304 "Scan flop $name has no tied scan input, so the chains are stitched already"
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 9307 "Scan flop $name has no place yet, so it cannot be stitched by location"
  }
  lassign [scan_center $inst] x y
  set index [hilbert_index [expr { min(255, 256 * ($x - [$stitch_die xMin]) / $die_width) }] \
    [expr { min(255, 256 * ($y - [$stitch_die yMin]) / $die_height) }]]
  set flop [list $index $inst [list $x $y]]
  if { [dict exists $clk_names $name] && ![dict exists $aclk_names $name] } {
    lappend clk_flops $flop
  } elseif { [dict exists $aclk_names $name] && ![dict exists $clk_names $name] } {
    lappend aclk_flops $flop
  } else {
    utl::error FLW 9305 "Scan flop $name is clocked by neither clk nor aclk alone"
  }
}
if { ![llength $clk_flops] || ![llength $aclk_flops] } {
  utl::error FLW 9306 "Found [llength $clk_flops] clk and [llength $aclk_flops] aclk scan flops, expected both"
}
set clk_flops [lsort -integer -index 0 $clk_flops]
set aclk_flops [lsort -integer -index 0 $aclk_flops]
puts "Scan stitch: [llength $clk_flops] clk and [llength $aclk_flops] aclk scan flops in the top"

# Share the clk flops among chains 0 to 6, filling the shortest chains first so that the longest stays shortest
set clk_count [llength $clk_flops]
set quotas [dict create]
for { set k 0 } { $k < 7 } { incr k } {
  dict set quotas $k 0
}
for { set placed 0 } { $placed < $clk_count } { incr placed } {
  set shortest ""
  for { set k 0 } { $k < 7 } { incr k } {
    set length [expr { [dict get $chains $k base] + [dict get $quotas $k] }]
    if { $shortest eq "" || $length < $shortest_length } {
      set shortest $k
      set shortest_length $length
    }
  }
  dict incr quotas $shortest
}

# Cut the clk flops in curve order into one run a chain, trying every order of the chains along the curve
# Each run may go either way; the cost is the wire from the chain's tile tail to the run and on to its port.
set takers {}
dict for {k quota} $quotas {
  if { $quota > 0 } {
    lappend takers $k
  }
}
proc scan_permutations { items } {
  if { [llength $items] <= 1 } {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [scan_permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [linsert $rest 0 $item]
    }
  }
  return $result
}
set best_cost ""
foreach order [scan_permutations $takers] {
  set cost 0
  set start 0
  set runs {}
  foreach k $order {
    set end [expr { $start + [dict get $quotas $k] - 1 }]
    set first [lindex $clk_flops $start 2]
    set last [lindex $clk_flops $end 2]
    set tail [dict get $chains $k tail_point]
    set port [dict get $chains $k port_point]
    set forward [expr { [scan_distance $tail $first] + [scan_distance $last $port] }]
    set backward [expr { [scan_distance $tail $last] + [scan_distance $first $port] }]
    set cost [expr { $cost + min($forward, $backward) }]
    lappend runs [list $k $start $end [expr { $backward < $forward }]]
    set start [expr { $end + 1 }]
  }
  if { $best_cost eq "" || $cost < $best_cost } {
    set best_cost $cost
    set best_runs $runs
  }
}
foreach run $best_runs {
  lassign $run k start end reverse
  set flops [lrange $clk_flops $start $end]
  if { $reverse } {
    set flops [lreverse $flops]
  }
  dict set chains $k flops $flops
}

# Put the aclk flops alone on chain 7, since aclk shifts at half the rate of clk
set forward [expr { [scan_distance [dict get $chains 7 tail_point] [lindex $aclk_flops 0 2]] +
  [scan_distance [lindex $aclk_flops end 2] [dict get $chains 7 port_point]] }]
set backward [expr { [scan_distance [dict get $chains 7 tail_point] [lindex $aclk_flops end 2]] +
  [scan_distance [lindex $aclk_flops 0 2] [dict get $chains 7 port_point]] }]
dict set chains 7 flops [expr { $backward < $forward ? [lreverse $aclk_flops] : $aclk_flops }]

# Connect each flop's scan input to the previous flop's output, from the tile tail to the scan output
# The scan flop has only QN, so every top flop inverts the data that it shifts.
set order_file [open $::env(SCAN_ORDER_FILE) w]
puts $order_file "chain\tposition\tkind\tinstance\tchain_in\tchain_out\tflops\tinverted"
dict for {k chain} $chains {
  set position 0
  foreach segment [dict get $chain segments] {
    lassign $segment tile tile_chain
    puts $order_file "$k\t$position\ttile\t$tile\tscan_in\[$tile_chain\]\tscan_out\[$tile_chain\]\t$tile_chain_flops\t-"
    incr position
  }
  set previous [dict get $chain tail_net]
  foreach flop [dict get $chain flops] {
    set inst [lindex $flop 1]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    if { [$qn getNet] eq "NULL" } {
      set net [odb::dbNet_create $stitch_block "scan_chain${k}_$position"]
      $qn connect $net
    }
    set previous [$qn getNet]
    puts $order_file "$k\t$position\tflop\t[string map {\\ {}} [$inst getName]]\tSI\tQN\t1\t1"
    incr position
  }
  set sink [dict get $chain sink]
  $sink disconnect
  $sink connect $previous
  set length [expr { [dict get $chain base] + [llength [dict get $chain flops]] }]
  puts [format "Scan stitch: chain %d, %d tile chains and %d top flops, %d flops from scan_in\[%d\] to scan_out\[%d\]" \
    $k [llength [dict get $chain segments]] [llength [dict get $chain flops]] $length $k $k]
}
close $order_file
puts "Scan stitch: chain order in $::env(SCAN_ORDER_FILE)"

# Remove the ties left without a load
set removed 0
foreach inst [$stitch_block getInsts] {
  if { ![string match TIELO* [[$inst getMaster] getName]] } {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
    }
  }
  if { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Scan stitch: removed $removed unused tie cells"

# Buffer each scan output at its port
# The port buffers come before the chains are stitched, and scan_out[7] had none: in the RTL it is scan_in[7]
# itself, a feedthrough that buffer_ports leaves alone, so the stitched chain's last flop drove the port.
set port_buffer_master ""
foreach bterm [$stitch_block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" || [string match scan_out* [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] && [scan_buffer [$iterm getInst]] } {
      set port_buffer_master [[$iterm getInst] getMaster]
    }
  }
  if { $port_buffer_master ne "" } {
    break
  }
}
if { $port_buffer_master eq "" } {
  utl::error FLW 9308 "No output port buffer found to copy for the scan outputs"
}
set stitch_core [$stitch_block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set inserted 0
for { set k 0 } { $k < 8 } { incr k } {
  set port [$stitch_block findBTerm "scan_out\[$k\]"]
  set net [$port getNet]
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [llength [$net getBTerms]] == 1 && [[lindex $iterms 0] isOutputSignal]
       && [scan_buffer [[lindex $iterms 0] getInst]] } {
    continue
  }
  lassign [scan_center $port] x y
  set x [expr { min(max($x, [$stitch_core xMin] + $inset), [$stitch_core xMax] - $inset) }]
  set y [expr { min(max($y, [$stitch_core yMin] + $inset), [$stitch_core yMax] - $inset) }]
  set buffer [odb::dbInst_create $stitch_block $port_buffer_master "scan_out_buffer_$k"]
  set port_net [odb::dbNet_create $stitch_block "scan_out_port_$k"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr inserted
}
global_connect
puts "Scan stitch: port buffer ([$port_buffer_master getName]) put on $inserted scan outputs"

# Check that every scan output now has a buffer of its own
for { set k 0 } { $k < 8 } { incr k } {
  set net [[$stitch_block findBTerm "scan_out\[$k\]"] getNet]
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal] || ![scan_buffer [[lindex $iterms 0] getInst]] } {
    utl::error FLW 9309 "scan_out\[$k\] is not driven by a port buffer of its own"
  }
}
