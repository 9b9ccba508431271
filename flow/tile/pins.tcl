# Tile pin placement

set pin_block [ord::get_db_block]
set die [$pin_block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Pair each west input with the east output that continues it
# A tile's outputs then sit at the same height as its east neighbour's inputs, so the channel wires run straight.
set pairs {}
lappend pairs {job_in_valid job_out_valid}
for {set bit 0} {$bit < 2} {incr bit} {
  lappend pairs [list job_in_target\[$bit\] job_out_target\[$bit\]]
}
for {set bit 0} {$bit < 168} {incr bit} {
  lappend pairs [list job_in_data\[$bit\] job_out_data\[$bit\]]
}
for {set lane 0} {$lane < 4} {incr lane} {
  set through [expr { $lane < 3 }]
  lappend pairs [list row_in_valid\[$lane\] [expr { $through ? "row_out_valid\[$lane\]" : "" }]]
  for {set bit [expr { 3 * $lane }]} {$bit < 3 * $lane + 3} {incr bit} {
    lappend pairs [list row_in_index\[$bit\] [expr { $through ? "row_out_index\[$bit\]" : "" }]]
  }
  for {set bit [expr { 64 * $lane }]} {$bit < 64 * $lane + 64} {incr bit} {
    lappend pairs [list row_in_data\[$bit\] [expr { $through ? "row_out_data\[$bit\]" : "" }]]
  }
}
lappend pairs {res_in_valid res_out_valid}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend pairs [list res_in_data\[$bit\] res_out_data\[$bit\]]
}

# Spread the pairs evenly up the west and east edges, all on M4
# Keep 4 um clear at each corner for the power grid ends and the south edge pins.
# The top mirrors the south row of tiles (MX), and with the kit's track offsets no tile height puts both M4 and
# M6 edge pins of a mirrored tile on the top's tracks. With pins alternating between M4 and M6, each mirrored
# tile had 476 M6 pins off the tracks (DRT-0419), and the top's detailed routing still had 13,737 violations
# after four iterations, 6,172 of them rect-only and 3,811 shorts on M6 and V6 (top-pass-1's first detailed
# route). On M4 alone a pin takes one track in five (0.24 um apart).
set edge_margin 4.0
set pitch [expr { ($die_height - 2 * $edge_margin) / [llength $pairs] }]
set index 0
foreach pair $pairs {
  lassign $pair input output
  set y [expr { $edge_margin + ($index + 0.5) * $pitch }]
  set layer M4
  place_pin -pin_name $input -layer $layer -location [list 0 $y] -force_to_die_boundary
  if { $output ne "" } {
    place_pin -pin_name $output -layer $layer -location [list $die_width $y] -force_to_die_boundary
  }
  incr index
}

# Put the clock at the middle of the south edge, which faces the central channel
set middle [expr { $die_width / 2 }]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

# Put reset, test and scan pins beside the clock
set south_pins {rst_n test_mode scan_en}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend south_pins scan_in\[$bit\] scan_out\[$bit\]
}
set south_pitch 0.96
set index 0
foreach pin $south_pins {
  set side [expr { $index % 2 ? 1 : -1 }]
  set x [expr { $middle + $side * ($index / 2 + 2) * $south_pitch }]
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
  incr index
}
