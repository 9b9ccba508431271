# Top macro placement

set macro_block [ord::get_db_block]
set core [$macro_block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc place_macro { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Macro %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}

# Find the tiles, lattice banks and queue macros
set tiles {}
set banks {}
set queues {}
foreach inst [$macro_block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "sado_tile" } {
    if { ![regexp {tile[^0-9]*([0-7])} [$inst getName] -> index] } {
      utl::error FLW 9201 "Tile [$inst getName] has no index in its name"
    }
    dict set tiles $index $inst
  } elseif { $master eq "fakeram_256x64" } {
    lappend banks $inst
  } elseif { $master eq "fakeregfile_64x64" } {
    lappend queues $inst
  }
}
if { [dict size $tiles] != 8 || [llength $banks] != 8 || [llength $queues] != 3 } {
  utl::error FLW 9202 "Expected 8 tiles, 8 banks and 3 queue macros, found [dict size $tiles], [llength $banks] and [llength $queues]"
}

# Find how far a pin's centre at height y lies from the nearest routing track of its layer, in dbu
proc track_error { layer y } {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  lassign [$grid getGridPatternY 0] origin count step
  set phase [expr { ($y - $origin) % $step }]
  return [expr { min($phase, $step - $phase) }]
}

# Move a tile by less than one track pattern so that its M4 and M6 edge pins meet the top's tracks
# Placed as planned, every M4 pin lay half a track off, and the router found no access to one of them
# (DRT-0073). A mirrored tile cannot have both layers centred, so M4 comes first.
proc track_aligned_y { master y orient low high } {
  set height [$master getHeight]
  set pins {}
  foreach layer_name {M4 M6} {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if { [[$box getTechLayer] getName] eq $layer_name && [$box xMin] == 0 } {
            lappend pins [list [$box getTechLayer] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
            break
          }
        }
        if { [llength $pins] && [[lindex $pins end 0] getName] eq $layer_name } {
          break
        }
      }
    }
  }
  set best ""
  for { set shift -192 } { $shift <= 192 } { incr shift 4 } {
    set candidate [expr { $y + $shift }]
    if { $candidate < $low || $candidate + $height > $high } {
      continue
    }
    set cost 0
    set weight 1000
    foreach pin $pins {
      lassign $pin layer center
      set absolute [expr { $orient eq "MX" ? $candidate + $height - $center : $candidate + $center }]
      incr cost [expr { $weight * [track_error $layer $absolute] }]
      set weight 1
    }
    if { $best eq "" || $cost < $best_cost || ($cost == $best_cost && abs($shift) < abs($best - $y)) } {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# Place the tile array east of the hub
# The north row stays in R0 and the south row is mirrored (MX), so that both rows face the central channel
# with their clock, reset and scan pins.
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set array_left [expr { $core_left + $::env(HUB_WIDTH) }]
dict for {index inst} $tiles {
  set column [expr { $index % 4 }]
  set x [expr { $array_left + $column * ($tile_width + $::env(PLAIN_CHANNEL)) }]
  set low [$core yMin]
  set high [$core yMax]
  if { $index < 4 } {
    set y [track_aligned_y $tile_master [ord::microns_to_dbu [expr { $core_top - $tile_height }]] R0 $low $high]
    place_macro $inst $x [ord::dbu_to_microns $y] R0
  } else {
    set y [track_aligned_y $tile_master [ord::microns_to_dbu $core_bottom] MX $low $high]
    place_macro $inst $x [ord::dbu_to_microns $y] MX
  }
}

# Stack the lattice banks in two columns at the north end of the hub
# Their pins lie on one edge, so the west column is mirrored (MY) and the two columns face the dispatch
# lane between them, where the fill buffer, the rotation and the lane registers sit.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set lane_width [expr { $::env(HUB_WIDTH) - 2 * $bank_width - $::env(PLAIN_CHANNEL) }]
set index 0
foreach inst [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $banks] {
  set column [expr { $index / 4 }]
  set y [expr { $core_top - ($index % 4 + 1) * $bank_height - ($index % 4) * $::env(BANK_GAP) }]
  # Put the bank's M4 pins on the top's tracks: at the plain stack height, the second and fourth bank of each
  # column had all 141 pins off the tracks, and detailed routing stopped on a read data net of bank 3
  # (DRT-0206, top-grt-11).
  set y [ord::dbu_to_microns [track_aligned_y $bank_master [ord::microns_to_dbu $y] R0 \
    [$core yMin] [$core yMax]]]
  if { $column == 0 } {
    place_macro $inst $core_left $y MY
  } else {
    place_macro $inst [expr { $core_left + $bank_width + $lane_width }] $y R0
  }
  incr index
}

# Put the job queue macros in a row below the banks, facing east toward the dispatch lane
# They sit by the job pins on the west edge, with room for pin access between them.
set queue_master [[lindex $queues 0] getMaster]
set queue_width [ord::dbu_to_microns [$queue_master getWidth]]
set queue_height [ord::dbu_to_microns [$queue_master getHeight]]
set queue_step [expr { $queue_width + 2 * $::env(MACRO_ROWS_HALO_X) + 2.16 }]
set queue_y [expr { $core_top - 4 * $bank_height - 3 * $::env(BANK_GAP) - $::env(QUEUE_GAP) - $queue_height }]
# Their M4 pins go on the top's tracks, like the tiles': placed at the plain offset, no track passed through
# the centre of any queue pin (DRT-0419 on all 624), and the detailed router found no path to four pins on the
# east edge of u_queue_high (DRT-0255, top-route-probe).
set queue_y [ord::dbu_to_microns [track_aligned_y $queue_master [ord::microns_to_dbu $queue_y] MY \
  [$core yMin] [ord::microns_to_dbu [expr { $queue_y + $queue_height }]]]]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queues] {
  place_macro $inst [expr { $core_left + 4.32 + $index * $queue_step }] $queue_y MY
  incr index
}
