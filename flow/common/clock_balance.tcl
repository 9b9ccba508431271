# Clock tree balancing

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

# Create a net of the clock tree
# Mark it as a clock net, since the parasitics estimate takes the signal wire's figures (32 ohm and 0.173 fF per
# um) for any other. top-pass-6's trunk was estimated so, 50 to 115 ps slower at the tile clock pins than
# extraction after routing.
proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Place a clock buffer driven from a net, and return the net that it drives
proc clock_buffer { master name x y feed } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  place_in_rows [list $buffer]
  [$buffer findITerm A] connect $feed
  set net [clock_net ${name}_net]
  [$buffer findITerm Y] connect $net
  return $net
}

proc db_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find the latency of a pin in ps, midway between early and late as sign-off counts it
proc pin_latency { iterm { corner slow } } {
  set pin [get_pins [db_pin_name $iterm]]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set value 0.0
  dict for {clock corners} $found {
    set value [expr { max($value, [dict get $corners $corner] * 1e12) }]
  }
  return $value
}

proc mean_latency { iterms { corner slow } } {
  sta::worst_slack_cmd max
  set total 0.0
  foreach iterm $iterms {
    set total [expr { $total + [pin_latency $iterm $corner] }]
  }
  return [expr { $total / [llength $iterms] }]
}

# Collect the flop clock pins below a net, through buffers but not through clock gates
proc flop_pins_below { net } {
  set pins {}
  set pending [list $net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [regexp {^(BUF|INV|HB)} $master] } {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend pending $output
        }
      } elseif { [regexp {^(SDFH|DFF)} $master] } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Delay the clock into some pins by a chain of buffers beside them until the group reaches the target
# The group's latency comes from the script given, in ps. Each round adds three quarters of the buffers that the
# last round's step asks for, since the first buffer also unloads the net before it and so reads short. A
# group within half a step of 20 ps gets none, since one buffer would overshoot more than it gains.
set ::delay_index 0
proc delay_group { label load_pins latency_script target } {
  set block [ord::get_db_block]
  set latency [uplevel 1 $latency_script]
  set start $latency
  set count 0
  set step 0.0
  while { $target - $latency > 0.5 * max($step, 20.0) && $count < 60 } {
    set location [[[lindex $load_pins 0] getInst] getLocation]
    set repeat [expr { $step > 0 ? min(60 - $count, max(1, int(0.75 * ($target - $latency) / $step))) : 1 }]
    for { set i 0 } { $i < $repeat } { incr i } {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(DELAY_BUFFER)] clock_delay_$::delay_index]
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      place_in_rows [list $buffer]
      [$buffer findITerm A] connect [[lindex $load_pins 0] getNet]
      set net [clock_net clock_delay_$::delay_index]
      [$buffer findITerm Y] connect $net
      foreach iterm $load_pins {
        $iterm disconnect
        $iterm connect $net
      }
      incr ::delay_index
      incr count
    }
    estimate_parasitics -placement
    set before $latency
    set latency [uplevel 1 $latency_script]
    set step [expr { ($latency - $before) / $repeat }]
    if { $step < 1.0 } {
      utl::error FLW 9402 "A delay buffer moved $label by [format %.1f $step] ps"
    }
  }
  puts [format "Clock tree: %-22s %6.1f ps, %2d delay buffers, now %6.1f ps against %6.1f ps" \
    $label $start $count $latency $target]
  return $latency
}
