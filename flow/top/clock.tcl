# Top clock tree hook

set clock_block [ord::get_db_block]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_pin_point { pin } {
  set box [$pin getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Find the late latency of a pin at the slow corner in ps
proc pin_late_latency { iterm } {
  set pin [get_pins [db_pin_name $iterm]]
  set value 0.0
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if { $corner eq "slow" && $edge eq "rise" } {
      set value [expr { max($value, $time * 1e12) }]
    }
  }
  return $value
}

# Find the mean latency of the divided clock's flops at the slow corner, as pin_latency counts it
# With both corners loaded, the early latency of a divided clock takes the fast corner's delay up to its divider
# (aclk's flops read 672 ps midway where they lie near 900 ps late, top-pass-5 after the tree). Its late latency is
# right. So the flops are counted from the divider's clock pin, with the late delay from there scaled by the
# divider pin's own ratio of midway to late latency, which the same derates give.
proc divided_latency { iterms divider } {
  sta::worst_slack_cmd max
  set divider_mid [pin_latency $divider]
  set divider_late [pin_late_latency $divider]
  if { $divider_late <= 0.0 } {
    utl::error FLW 9403 "No late latency at the divider's clock pin [db_pin_name $divider]"
  }
  set ratio [expr { $divider_mid / $divider_late }]
  set total 0.0
  foreach iterm $iterms {
    set late [pin_late_latency $iterm]
    if { $late <= $divider_late } {
      utl::error FLW 9404 "[db_pin_name $iterm] has [format %.1f $late] ps of late latency, no more than the divider's"
    }
    set total [expr { $total + $divider_mid + ($late - $divider_late) * $ratio }]
  }
  return [expr { $total / [llength $iterms] }]
}

# Put a tap buffer on a trunk net beside the net's driver, and return its input pin and output net
# A branch that leaves the trunk through a tap adds one input pin to the trunk net. Hung straight on it, the
# wire to a far cluster slowed the trunk buffer after it from 41 to 66 ps (top-pass-1's first clock tree stage).
proc trunk_tap { name feed } {
  set block [ord::get_db_block]
  foreach iterm [$feed getITerms] {
    if { [$iterm isOutputSignal] } {
      set location [[$iterm getInst] getLocation]
    }
  }
  if { ![info exists location] } {
    set location [[lindex [$feed getBTerms] 0] getBBox]
    set location [list [$location xMin] [$location yMin]]
  }
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)] clock_trunk_tap_$name]
  $tap setLocation {*}$location
  $tap setPlacementStatus PLACED
  place_in_rows [list $tap]
  [$tap findITerm A] connect $feed
  set net [clock_net clock_trunk_tap_$name]
  [$tap findITerm Y] connect $net
  return [list [$tap findITerm A] $net]
}

# Drive a set of clock pins from a buffer at their middle, fed from a net through a tap on it, with a leaf
# buffer beside each pin. The returned input is the tap's, so that a delay chain stays by the trunk.
proc clock_cluster { name feed iterms } {
  set block [ord::get_db_block]
  lassign [trunk_tap $name $feed] tap_input feed
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x_sum [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr y_sum [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)] clock_cluster_$name]
  $driver setLocation [expr { $x_sum / [llength $iterms] }] [expr { $y_sum / [llength $iterms] }]
  $driver setPlacementStatus PLACED
  place_in_rows [list $driver]
  [$driver findITerm A] connect $feed
  set cluster_net [clock_net clock_cluster_$name]
  [$driver findITerm Y] connect $cluster_net
  set index 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_CLUSTER_LEAF_BUFFER)] clock_leaf_${name}_$index]
    $leaf setLocation [$box xMin] [$box yMin]
    $leaf setPlacementStatus PLACED
    place_in_rows [list $leaf]
    [$leaf findITerm A] connect $cluster_net
    set net [clock_net clock_leaf_${name}_$index]
    [$leaf findITerm Y] connect $net
    $iterm connect $net
    incr index
  }
  return $tap_input
}

# Connect each tile's clock pin to the tap of its column
set tile_pins {}
set sram_groups [dict create]
foreach entry $::held_clock_pins {
  lassign $entry master inst_name pin root_name
  set iterm [[$clock_block findInst $inst_name] findITerm $pin]
  if { $master eq "sado_tile" } {
    lappend tile_pins $iterm
  } elseif { $master eq "fakeregfile_64x64" } {
    dict lappend sram_groups queue $iterm
  } else {
    dict lappend sram_groups bank_[[$iterm getInst] getOrient] $iterm
  }
}
set tile_taps {}
foreach tap $::column_nets {
  lassign $tap x net
  set iterms {}
  foreach iterm $tile_pins {
    if { [lindex [clock_pin_point $iterm] 0] == $x } {
      $iterm connect $net
      lappend iterms $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend tile_taps [list [[$iterm getInst] findITerm A] $iterms]
    }
  }
}
set connected [llength [concat {*}[lmap tap $tile_taps { lindex $tap 1 }]]]
if { $connected != [llength $tile_pins] } {
  utl::error FLW 9405 "$connected of [llength $tile_pins] tile clock pins lie on a column tap"
}

# Split a set of register clock pins into groups of at most a given size and span, halving the longer side
proc split_pins { iterms size span } {
  set xs [lmap iterm $iterms { lindex [clock_pin_point $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [clock_pin_point $iterm] 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $iterms] <= $size && $width + $height <= $span } {
    return [list $iterms]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms { list $iterm [lindex [clock_pin_point $iterm] $axis] }]]
  set half [expr { [llength $sorted] / 2 }]
  set first [lmap entry [lrange $sorted 0 [expr { $half - 1 }]] { lindex $entry 0 }]
  set second [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]
  return [concat [split_pins $first $size $span] [split_pins $second $size $span]]
}

# Drive a group of register clock pins from a leaf buffer at their middle, fed from a net of the tree
set ::leaf_index 0
proc add_leaf_buffer { master feed iterms } {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [clock_pin_point $iterm] x y
    incr x_sum $x
    incr y_sum $y
  }
  set net [clock_buffer $master clock_register_leaf_$::leaf_index [expr { $x_sum / [llength $iterms] }] \
    [expr { $y_sum / [llength $iterms] }] $feed]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  incr ::leaf_index
}

# Give every register below a clock gate a leaf buffer of its own small group
# The tree builder clusters sinks only on nets of more than 200, so a lane's 67 registers, spread over up to
# 70 x 110 um, hung about ten to a leaf on long wires: 186 ps of clock slew once routed (top-pass-6), against
# 60 ps. Every register of the gate gets one more buffer, so its tree stays balanced.
set leaf_size $::env(CLOCK_LEAF_SIZE)
set leaf_span [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN)]
set leaf_count 0
foreach inst [$clock_block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set leaves [dict create]
  foreach iterm [flop_pins_below [[$inst findITerm GCLK] getNet]] {
    dict lappend leaves [$iterm getNet] $iterm
  }
  dict for {leaf_net iterms} $leaves {
    foreach group [split_pins $iterms $leaf_size $leaf_span] {
      add_leaf_buffer $::env(CLOCK_LEAF_BUFFER) $leaf_net $group
      incr leaf_count
    }
  }
}
puts "Clock tree: $leaf_count leaf buffers below the clock gates"

# Give registers on the free trees that hang on a long leaf wire a copy of their leaf buffer beside them
# The tree builder's clusters can take in a stray register: lane_valid[0] hung 69 um from its leaf and read 47 ps
# of clock slew at TT (clock-2), and routing made such wires slower still in top-pass-6. The copy is fed from the
# leaf buffer's own input, so the register keeps the depth of the rest of its tree.
estimate_parasitics -placement
set slow_pins {}
foreach net [$clock_block getNets] {
  if { [$net getName] ni {clock_hub clock_east} && ![string match clock_channel_* [$net getName]] } {
    continue
  }
  foreach iterm [flop_pins_below $net] {
    if { [get_property [get_pins [db_pin_name $iterm]] slew_max] > $::env(CLOCK_LEAF_SLEW) } {
      dict lappend slow_pins [$iterm getNet] $iterm
    }
  }
}
set repaired 0
dict for {leaf_net iterms} $slow_pins {
  foreach iterm [$leaf_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf [$iterm getInst]
    }
  }
  foreach group [split_pins $iterms $leaf_size $leaf_span] {
    add_leaf_buffer [[$leaf getMaster] getName] [[$leaf findITerm A] getNet] $group
    incr repaired [llength $group]
  }
}
puts "Clock tree: $repaired registers on the free trees over $::env(CLOCK_LEAF_SLEW) ps of clock slew given a leaf of their own"

# Hang the SRAMs in clusters at the end of the hub's branch: each column of lattice banks, and the job queue
set sram_clusters {}
dict for {name iterms} $sram_groups {
  set input [clock_cluster $name $::hub_branch $iterms]
  lappend sram_clusters [list $name $input $iterms]
}
puts "Clock tree: [llength $sram_clusters] SRAM clusters for [expr { [llength $::held_clock_pins] - [llength $tile_pins] }] SRAM clock pins"

# Feed each clock gate from the end of the hub's branch through a tap and a buffer beside the gate
# On the hub's tree, lane 1's gate shared a leaf buffer with three other gates on 55.7 fF of wire, and its registers
# arrived at 624.0 ps on average routed, against 552.6 ps for lane 0's (the top trial on 0ec55b1).
set gates {}
foreach name $::held_gates {
  set inst [$clock_block findInst $name]
  set input [clock_cluster gate_[llength $gates] $::hub_branch [list [$inst findITerm CLK]]]
  lappend gates [list $name $input [flop_pins_below [[$inst findITerm GCLK] getNet]]]
}
puts "Clock tree: [llength $gates] clock gates fed from the hub's branch"
estimate_parasitics -placement

# Read the tile's own insertion from its slow view, as the tree builder does
set liberty_file [open $::env(TILE_SLOW_LIBERTY)]
set liberty [read $liberty_file]
close $liberty_file
foreach arc {min max} {
  set pattern [string map [list ARC $arc] {ARC_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);}]
  if { ![regexp {time_unit\s*:\s*"1ps"} $liberty] || ![regexp $pattern $liberty -> tile_insertion_$arc] } {
    utl::error FLW 9401 "No $arc clock insertion in ps in $::env(TILE_SLOW_LIBERTY)"
  }
}
set tile_insertion [expr { ($tile_insertion_min + $tile_insertion_max) / 2 }]

# Count the tile's insertion at its share of the top's estimate
# The top's branches arrive later routed than this stage estimates, and the tile's own insertion comes from its view.
# In top-pass-18 the tile clock pins went from 245.2 ps here (midway) to 293.6 ps late once routed, and the hub from
# 454.7 ps to 546.7 ps, both 1.2 times as late, while the tiles' flops sat 206.7 ps after their pins, against the
# view's 209.5 ps. Aimed at the full insertion, the top's registers arrived 46.4 ps after the tiles' flops
# (clock-check-10), so the insertion counts here divided by that growth.
set tile_share [expr { $tile_insertion / $::env(CLOCK_ROUTED_GROWTH) }]
puts [format "Clock tree: the tile's own insertion %.1f to %.1f ps, balanced at its midpoint %.1f ps, %.1f ps here" \
  $tile_insertion_min $tile_insertion_max $tile_insertion $tile_share]

# Find the hub's free flops
set hub_net [$clock_block findNet clock_hub]
set hub_free {}
foreach iterm [$hub_net getITerms] {
  if { [$iterm isInputSignal] } {
    set output [[[$iterm getInst] findITerm Y] getNet]
    set below [expr { $output eq "NULL" ? {} : [flop_pins_below $output] }]
    if { [llength $below] } {
      lappend hub_free {*}$below
    }
  }
}
set east_pins [flop_pins_below [$clock_block findNet clock_east]]
set channel_taps {}
foreach inst [$clock_block getInsts] {
  if { [string match clock_tap_channel_* [$inst getName]] } {
    lappend channel_taps [list [$inst findITerm A] [flop_pins_below [[$inst findITerm Y] getNet]]]
  }
}
set aclk_root [[[$clock_block findInst u_aclk_buffer.u_buffer] findITerm Y] getNet]
set aclk_pins [flop_pins_below $aclk_root]

# Balance every branch to the tiles' flops, counted at the share of the tile's own insertion
# A branch that is later than that on its own moves the target, and the tiles are then delayed with the rest.
set tile_all [concat {*}[lmap tap $tile_taps { lindex $tap 1 }]]
set tile_target [expr { [mean_latency $tile_all] + $tile_share }]
set target [expr { max($tile_target, [mean_latency $hub_free], [mean_latency $east_pins]) }]
foreach tap $channel_taps {
  set target [expr { max($target, [mean_latency [lindex $tap 1]]) }]
}
foreach cluster [concat $sram_clusters $gates] {
  set target [expr { max($target, [mean_latency [lindex $cluster 2]]) }]
}
puts [format "Clock tree: tile clock pins at %.1f ps, balancing to %.1f ps" [mean_latency $tile_all] $target]
foreach gate $gates {
  lassign $gate name input iterms
  delay_group $name [list $input] {mean_latency $iterms} $target
}

# Balance the hub's free tree after the gates, whose chains share the end of the hub's branch with its tap
delay_group "hub tap" [list [[$clock_block findInst clock_tap_hub] findITerm A]] {mean_latency $hub_free} $target

delay_group "east tap" [list [[$clock_block findInst clock_tap_east] findITerm A]] {mean_latency $east_pins} $target

# Aim the channel taps' registers a little later than the rest
# In top-pass-12's sign-off the credit register, which stands in the central channel on a channel tap, was 46.0 ps
# ahead of the mean arrival at SS (limit 45.5 ps), and a scan path from tile 3's reset register on a channel tap into
# the east strip missed hold at FF by 1.6 ps. Aiming every branch after the hub by 45 ps instead (top-pass-13)
# took the tree stage's hold repair from 3,681 to 4,364 buffers and left about -100 ps of hold at SS routed.
set lagged [expr { $target + $::env(CLOCK_CHANNEL_LAG) }]
puts [format "Clock tree: the channel taps aim at %.1f ps, %.1f ps after the rest" $lagged $::env(CLOCK_CHANNEL_LAG)]
foreach tap $channel_taps {
  lassign $tap input iterms
  delay_group [[$input getInst] getName] [list $input] {mean_latency $iterms} $lagged
}
foreach tap $tile_taps {
  lassign $tap input iterms
  delay_group [[$input getInst] getName] [list $input] {expr { [mean_latency $iterms] + $tile_share }} $target
}
foreach cluster $sram_clusters {
  lassign $cluster name input iterms
  delay_group "SRAM $name" [list $input] {mean_latency $iterms} $target
}

# Clock the divider from a tap on the trunk, delayed so that aclk reaches its flops with the clk flops
# Clocked from a tap on the port net through a chain of delay buffers, the divider's aclk met clk at SS but ran
# 182 ps ahead of the hub's flops at FF on top-pass-11's route: the chain is cells alone, while clk crosses about
# 1,000 um of trunk and branch wire, whose delay barely falls between corners. aclk's crossings into clk then needed
# more hold buffers at FF than their setup allows at SS. From the trunk, aclk shares part of that wire with clk
# and runs back to the divider over more. The divider stays by its logic at the hub's south-west corner: moved to
# the hub's tap, its own nets ran back there and put 884.7 ps on aclk at the tree stage, and clocked from the end of
# the hub's branch it was 558.8 ps against the target of 454.7 ps (trials of top-pass-12). CLOCK_DIVIDER_TAP names
# the trunk buffer whose output feeds the divider's tap.
set divider [[$clock_block findInst {aclk_q$_DFF_P_}] findITerm CLK]
$divider disconnect
set divider_feed [$clock_block findInst $::env(CLOCK_DIVIDER_TAP)]
if { $divider_feed eq "NULL" } {
  utl::error FLW 9407 "No trunk buffer $::env(CLOCK_DIVIDER_TAP) to clock the divider from"
}
lassign [trunk_tap divider [[$divider_feed findITerm Y] getNet]] divider_input divider_net
# Repeat the clock halfway along the 221 um to the divider: driven from the tap alone, the divider's clock pin had
# 206.8 ps of slew at TT in top-pass-12's sign-off (limit 60 ps)
lassign [[$divider_input getInst] getLocation] tap_x tap_y
lassign [[$divider getInst] getLocation] divider_x divider_y
set divider_net [clock_buffer $::env(CLOCK_TRUNK_BUFFER) clock_divider_repeater [expr { ($tap_x + $divider_x) / 2 }] \
  [expr { ($tap_y + $divider_y) / 2 }] $divider_net]
# and end it on a leaf buffer beside the divider: with the repeater alone, the last 100 um of wire, whose resistance
# came to 3.1 kohm, left 102.6 ps of slew at TT on the divider's clock pin in signoff-top-3
set divider_net [clock_buffer $::env(CLOCK_LEAF_BUFFER) clock_divider_leaf $divider_x $divider_y $divider_net]
$divider connect $divider_net
estimate_parasitics -placement
delay_group "divider" [list $divider_input] {divided_latency $aclk_pins $divider} $target

# Drive the forwarded clock port from a buffer by the port, delayed to the aclk flops
# The AXI budgets count from this port, so it must switch with the registers that meet them.
set forward_port [$clock_block findBTerm s_axi_aclk]
$forward_port disconnect
set forward [odb::dbInst_create $clock_block [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)] clock_forward]
lassign [clock_pin_point $forward_port] port_x port_y
$forward setLocation $port_x $port_y
$forward setPlacementStatus PLACED
place_in_rows [list $forward]
[$forward findITerm A] connect $aclk_root
set forward_net [clock_net clock_forward]
[$forward findITerm Y] connect $forward_net
$forward_port connect $forward_net
estimate_parasitics -placement
set aclk_mean [divided_latency $aclk_pins $divider]
delay_group "forwarded clock" [list [$forward findITerm A]] {divided_latency [list [$forward findITerm Y]] $divider} $aclk_mean

# Report each group's mean at both corners, since the port budgets count from the mean at every corner
set groups [list "hub free" $hub_free "hub gated" [concat {*}[lmap gate $gates { lindex $gate 2 }]] "east strip" $east_pins]
foreach tap $channel_taps {
  lappend groups [[[lindex $tap 0] getInst] getName] [lindex $tap 1]
}
foreach corner {slow fast} {
  set means {}
  foreach {name iterms} $groups {
    if { [llength $iterms] } {
      lappend means $name [mean_latency $iterms $corner]
    }
  }
  # Count the channel taps without their intended lag
  set aimed {}
  foreach {name mean} $means {
    dict set aimed $name [expr { [string match "clock_tap_channel_*" $name] ? $mean - $::env(CLOCK_CHANNEL_LAG) : $mean }]
  }
  set all [expr { [tcl::mathop::+ {*}[dict values $aimed]] / [dict size $aimed] }]
  foreach {name mean} $aimed {
    puts [format "Clock tree: %-5s %-24s %6.1f ps, %+6.1f ps from the groups' mean, the lag aside" $corner $name \
      [dict get $means $name] [expr { $mean - $all }]]
    if { abs($mean - $all) > $::env(CLOCK_GROUP_SPREAD) } {
      utl::warn FLW 9406 "$name lies more than $::env(CLOCK_GROUP_SPREAD) ps from the groups' mean at the $corner corner"
    }
  }
  set tiles [mean_latency $tile_all $corner]
  puts [format "Clock tree: %-5s %-24s %6.1f ps" $corner "tile clock pins" $tiles]
}

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)

# Leave hold between clk and aclk to sign-off
# With both corners in one session, aclk carries the slow corner's latency up to the divider at the fast corner
# too (969 ps against 445 ps for clk), so repair would pad about a hundred crossings that sign-off, timing one
# corner at a time, finds met. This exception stays in the flow's constraints and is not in the committed ones.
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]
estimate_parasitics -placement

# Report the tree before repair
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency

# Repair timing and legalize
# Hold wants about 4,000 buffers, mostly on the job and fill inputs and the SRAM write data, more than the
# default share of new buffers allows. They crowd the hub's rows, so they may move farther than by default.
repair_timing_helper -max_buffer_percent 60
detailed_placement -max_displacement {1000 200}

# Connect supplies of new buffers
global_connect
