# Scan chain stitching

set stitch_block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Remove a net that drives nothing, and the ties and buffers that only drove it
proc remove_dead_net { net } {
  if { [llength [$net getBTerms]] } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if { ![string match TIE* $master] && ![string match BUF* $master] } {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

# Collect every scan flop with its centre
# Each must still have its scan input on a tie cell, so that no flop joins two chains.
set flops {}
foreach inst [$stitch_block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set tied 0
  set scan_net [[$inst findITerm SI] getNet]
  if { $scan_net ne "NULL" } {
    foreach iterm [$scan_net getITerms] {
      if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        set tied 1
      }
    }
  }
  if { !$tied } {
    utl::error FLW 9111 "Scan flop [$inst getName] has no tied scan input"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set flop_count [llength $flops]
puts "Scan stitch: $flop_count scan flops into $chain_count chains"

# Size the bands of the serpentine to the mean flop pitch, in whole rows
# A band as tall as the mean distance between flops keeps the steps along and across it alike.
set core [$stitch_block getCoreArea]
set row_height [[[lindex [$stitch_block getRows] 0] getSite] getHeight]
set flop_pitch [expr { sqrt(double([$core dx]) * [$core dy] / $flop_count) }]
set band_height [expr { max(1, round($flop_pitch / $row_height)) * $row_height }]
puts "Scan stitch: bands of [ord::dbu_to_microns $band_height] um"

# Split the flops by x into strips of equal count, one strip a chain
# Each chain runs north through the west half of its strip and back south through the east half, so
# both of its ends lie on the south edge with the scan pins.
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr { $chain * $flop_count / $chain_count }]
  set last [expr { ($chain + 1) * $flop_count / $chain_count - 1 }]
  set strip [lrange $by_x $first $last]
  set middle [expr { [llength $strip] / 2 }]
  set top_band 0
  foreach flop $strip {
    set top_band [expr { max($top_band, ([lindex $flop 2] - [$core yMin]) / $band_height) }]
  }

  # Order each half band by band, turning at the end of each band
  set order {}
  foreach half [list [lrange $strip 0 [expr { $middle - 1 }]] [lrange $strip $middle end]] direction {north south} {
    set keyed {}
    foreach flop $half {
      lassign $flop inst x y
      set band [expr { ($y - [$core yMin]) / $band_height }]
      set along [expr { ($top_band - $band) % 2 ? -$x : $x }]
      set band_key [expr { $direction eq "north" ? $band : -$band }]
      lappend keyed [list $band_key $along $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  lappend chains $order
}

# Connect scan_in to the first flop, each flop's QN to the next SI, and the last QN to scan_out
# SDFH has only QN, so the value inverts at every link.
set longest 0
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$stitch_block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set out_port [$stitch_block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if { $in_port eq "NULL" || $out_port eq "NULL" } {
    utl::error FLW 9112 "Scan ports of chain $chain are missing"
  }
  set source [$in_port getNet]
  if { $source eq "NULL" } {
    set source [odb::dbNet_create $stitch_block "$::env(SCAN_IN_PORT)\[$chain\]"]
    $in_port connect $source
  }
  set previous ""
  foreach inst [lindex $chains $chain] {
    set scan_input [$inst findITerm SI]
    set tie_net [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $source
    remove_dead_net $tie_net
    set output [$inst findITerm QN]
    set source [$output getNet]
    if { $source eq "NULL" } {
      set source [odb::dbNet_create $stitch_block "scan_link_[$inst getName]"]
      $output connect $source
    }
    if { $previous ne "" } {
      set box [$inst getBBox]
      set previous_box [$previous getBBox]
      set length [expr { abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin]) }]
      set longest [expr { max($longest, $length) }]
      set total [expr { $total + $length }]
    }
    set previous $inst
  }

  # Drive scan_out through a buffer of its own beside the last flop, as the flow buffers every other port
  set old_net [$out_port getNet]
  if { $old_net ne "NULL" } {
    $out_port disconnect
    remove_dead_net $old_net
  }
  set port_net [odb::dbNet_create $stitch_block [$out_port getName]]
  $out_port connect $port_net
  set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
  set buffer [odb::dbInst_create $stitch_block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
  puts "Scan stitch: chain $chain has [llength [lindex $chains $chain]] flops"
}
set microns [$stitch_block getDbUnitsPerMicron]
puts [format "Scan stitch: links between flops %.2f um on average, %.2f um at most" \
  [expr { double($total) / ($flop_count - $chain_count) / $microns }] [expr { double($longest) / $microns }]]

# Check that every tie cell left still drives a load
foreach inst [$stitch_block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set loads [expr { [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1 }]
    }
  }
  if { $loads < 1 } {
    utl::error FLW 9113 "Tie cell [$inst getName] drives nothing after stitching"
  }
}

# Write the chain order for the scan shift simulation
# A flop's inversion counts the links from scan_in, so it holds scan_in inverted when that count is odd.
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "{\n  \"design\": \"[$stitch_block getName]\",\n  \"chains\": \["
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  puts $chain_file "    {\n      \"scan_in\": \"$::env(SCAN_IN_PORT)\[$chain\]\","
  puts $chain_file "      \"scan_out\": \"$::env(SCAN_OUT_PORT)\[$chain\]\","
  puts $chain_file "      \"scan_out_inverted\": [expr { [llength $order] % 2 }],"
  puts $chain_file "      \"flops\": \["
  set position 0
  foreach inst $order {
    set name [string map {\\ \\\\ \" \\\"} [$inst getName]]
    set separator [expr { $position < [llength $order] - 1 ? "," : "" }]
    puts $chain_file "        {\"instance\": \"$name\", \"inverted\": [expr { $position % 2 }]}$separator"
    incr position
  }
  set separator [expr { $chain < $chain_count - 1 ? "," : "" }]
  puts $chain_file "      \]\n    }$separator"
}
puts $chain_file "  \]\n}"
close $chain_file
puts "Scan stitch: wrote $::env(SCAN_CHAIN_FILE)"
