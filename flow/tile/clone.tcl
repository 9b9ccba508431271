# Register cloning

# Read the limits
# Hook scripts run inside a procedure, so what the procedures below share is global. One load is left for the
# scan link that stitching adds later to every register output.
set clone_block [ord::get_db_block]
set clone_load_limit [expr { $::env(REGISTER_LOADS_MAX) - 1 }]
set ::clone_group_loads $::env(CLONE_GROUP_LOADS)
set ::clone_repeater_kinds {}

# Tell whether a master is a buffer or an inverter, as the timing library says
proc repeater_kind { master } {
  set name [$master getName]
  if { ![dict exists $::clone_repeater_kinds $name] } {
    set kind none
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if { $cell ne "" } {
      if { [get_property $cell is_buffer] } {
        set kind buffer
      } elseif { [get_property $cell is_inverter] } {
        set kind inverter
      }
    }
    dict set ::clone_repeater_kinds $name $kind
  }
  return [dict get $::clone_repeater_kinds $name]
}

# Find the output net of a repeater
proc repeater_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Count the loads of a net through buffers and inverters
proc loads_through_repeaters { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [repeater_output $inst]
    if { [repeater_kind [$inst getMaster]] ne "none" && $output ne "NULL" } {
      incr loads [loads_through_repeaters $output]
    } else {
      incr loads
    }
  }
  return $loads
}

# Find the centre of a box
proc box_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Collect the sinks of a repeater tree and the repeaters in it
# Each sink is {x y weight parity pin}, where parity counts the inverters above it. A repeater that drives a
# port or must not be touched stays as a sink, weighed by the loads behind it.
proc collect_tree { net parity sinks_name repeaters_name } {
  upvar 1 $sinks_name sinks
  upvar 1 $repeaters_name repeaters
  foreach bterm [$net getBTerms] {
    lappend sinks [list {*}[box_centre [$bterm getBBox]] 1 $parity $bterm]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind [$inst getMaster]]
    set output [repeater_output $inst]
    if { $kind eq "none" || $output eq "NULL" || [$inst isDoNotTouch] || [llength [$output getBTerms]] } {
      set weight [expr { $kind eq "none" || $output eq "NULL" ? 1 : [loads_through_repeaters $output] }]
      lappend sinks [list {*}[box_centre [$inst getBBox]] $weight $parity $iterm]
      continue
    }
    lappend repeaters $inst
    collect_tree $output [expr { $kind eq "inverter" ? 1 - $parity : $parity }] sinks repeaters
  }
}

# Split sinks by location into a number of groups of equal weight
# Each cut is across the longer side of the sinks' box, so every group stays compact.
proc split_sinks { sinks count } {
  if { $count <= 1 } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $sinks]
  set total 0
  foreach sink $sorted {
    incr total [lindex $sink 2]
  }
  set first_count [expr { $count / 2 }]
  set first_weight [expr { $total * $first_count / $count }]
  set weight 0
  set cut 0
  foreach sink $sorted {
    if { $cut > 0 && $weight + [lindex $sink 2] > $first_weight } {
      break
    }
    incr weight [lindex $sink 2]
    incr cut
  }
  set first [split_sinks [lrange $sorted 0 [expr { $cut - 1 }]] $first_count]
  set second [split_sinks [lrange $sorted $cut end] [expr { $count - $first_count }]]
  return [concat $first $second]
}

# Find the centre of a list of sinks
proc sinks_centre { sinks } {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 0]
    incr y [lindex $sink 1]
  }
  return [list [expr { $x / [llength $sinks] }] [expr { $y / [llength $sinks] }]]
}

# Return a name that no instance or net of the block has yet
proc free_name { base } {
  set block [ord::get_db_block]
  set name $base
  set index 1
  while { [$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL" } {
    set name "${base}_$index"
    incr index
  }
  return $name
}

# Place a new instance at a point, for detailed placement to legalize
proc place_at { inst point } {
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# Clone one register until each copy drives one group of sinks
# The register keeps its own output net and the group nearest to it. Sinks that sat behind an odd number of
# inverters get one new inverter in their group, like the one that synthesis put after the QN pin.
proc clone_register { output } {
  set block [ord::get_db_block]
  set register [$output getInst]
  set root [$output getNet]

  # Stop on a register that is already on a chain, whose clone would fork the chain
  set scan_input [$register findITerm SI]
  if { $scan_input ne "NULL" && [$scan_input getNet] ne "NULL" } {
    set tied 0
    foreach iterm [[$scan_input getNet] getITerms] {
      if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        set tied 1
      }
    }
    if { !$tied } {
      utl::error FLW 9122 "Register [$register getName] is on a scan chain, clone it before stitching"
    }
  }

  # Collect the sinks and size the groups
  set sinks {}
  set repeaters {}
  collect_tree $root 0 sinks repeaters
  set total 0
  foreach sink $sinks {
    incr total [lindex $sink 2]
  }
  set group_count [expr { ($total + $::clone_group_loads - 1) / $::clone_group_loads }]

  # Record the inverter master and remove the tree
  set inverter_master NULL
  set tree_nets {}
  foreach inst $repeaters {
    if { [repeater_kind [$inst getMaster]] eq "inverter" } {
      set inverter_master [$inst getMaster]
    }
    lappend tree_nets [repeater_output $inst]
  }
  foreach sink $sinks {
    [lindex $sink 4] disconnect
  }
  foreach inst $repeaters {
    odb::dbInst_destroy $inst
  }
  foreach net $tree_nets {
    odb::dbNet_destroy $net
  }

  # Give the register the group nearest to it
  set groups [split_sinks $sinks $group_count]
  set register_point [box_centre [$register getBBox]]
  set nearest 0
  set nearest_distance -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [sinks_centre [lindex $groups $index]] x y
    set distance [expr { abs($x - [lindex $register_point 0]) + abs($y - [lindex $register_point 1]) }]
    if { $nearest_distance < 0 || $distance < $nearest_distance } {
      set nearest $index
      set nearest_distance $distance
    }
  }

  # Drive each group from the register or a new clone
  set clones {}
  set output_name [[$output getMTerm] getName]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    if { $index == $nearest } {
      set driver $register
      set net $root
    } else {
      set clone_index 1
      while { [$block findInst "[$register getName]_clone$clone_index"] ne "NULL" } {
        incr clone_index
      }
      set driver [odb::dbInst_create $block [$register getMaster] "[$register getName]_clone$clone_index"]
      place_at $driver [sinks_centre $group]
      set net [odb::dbNet_create $block [free_name "[$driver getName]_$output_name"]]
      [$driver findITerm $output_name] connect $net
      lappend clones $driver
    }

    # Connect the group, through a new inverter where the sinks want the other polarity
    set inverted {}
    foreach sink $group {
      if { [lindex $sink 3] } {
        lappend inverted $sink
      } else {
        [lindex $sink 4] connect $net
      }
    }
    if { [llength $inverted] } {
      set inverter [odb::dbInst_create $block $inverter_master [free_name "[$driver getName]_inverter"]]
      place_at $inverter [sinks_centre $inverted]
      set inverted_net [odb::dbNet_create $block [free_name "[$driver getName]_inverted"]]
      foreach iterm [$inverter getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $net
        } elseif { [$iterm isOutputSignal] } {
          $iterm connect $inverted_net
        }
      }
      foreach sink $inverted {
        [lindex $sink 4] connect $inverted_net
      }
    }
  }

  # Connect data, scan and clock inputs of each clone as on the register
  # This comes after the regrouping, since the register may read its own output.
  foreach clone $clones {
    foreach iterm [$register getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
  }
  return [llength $clones]
}

# Describe a register output and its loads
proc describe_loads { entry } {
  lassign $entry loads output
  return "$loads loads on [[$output getInst] getName]"
}

# Find register outputs over the limit, worst first
proc registers_over_limit { } {
  set counts {}
  foreach pin [all_registers -output_pins] {
    set output [sta::sta_to_db_pin $pin]
    if { [$output getNet] eq "NULL" } {
      continue
    }
    lappend counts [list [loads_through_repeaters [$output getNet]] $output]
  }
  return [lsort -integer -decreasing -index 0 $counts]
}

# Measure the design before cloning
estimate_parasitics -placement
set clone_slack_before [sta::worst_slack -max]
puts "Register cloning: before, [llength [$clone_block getInsts]] instances"
report_worst_slack -max
report_tns
report_design_area

# Clone until no register output is over the limit
# Clones load the register or gate that drives their data input, so a register ahead in a pipeline can go
# over the limit in its turn and is cloned in the next pass.
set clone_counts [registers_over_limit]
set clone_largest_before [lindex $clone_counts 0]
set clone_registers {}
set clone_added 0
set clone_pass 0
while { [lindex $clone_counts 0 0] > $clone_load_limit } {
  incr clone_pass
  if { $clone_pass > 20 } {
    utl::error FLW 9121 "Register cloning did not converge after 20 passes"
  }
  set pass_registers 0
  set pass_clones 0
  foreach entry $clone_counts {
    lassign $entry loads output
    if { $loads <= $clone_load_limit } {
      break
    }
    dict set clone_registers [[$output getInst] getName] 1
    incr pass_registers
    incr pass_clones [clone_register $output]
  }
  incr clone_added $pass_clones
  puts "Register cloning: pass $clone_pass cloned $pass_registers registers into $pass_clones new flops"
  set clone_counts [registers_over_limit]
}

# Repair slew and load on the nets that the clones joined
# The clones add their scan enable, clock and data pins to nets that placement repair has already buffered.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper

# Repair setup back to the worst slack before cloning
# The margin keeps repair to the paths that cloning made worse. Gate cloning stays off, since each gate that
# it clones adds a load to the register ahead of it.
repair_timing -setup -setup_margin [expr { max(0.0, $clone_slack_before) }] -skip_gate_cloning -repair_tns 100

# Legalize the clones and the new cells
detailed_placement
check_placement -verbose

# Connect supplies
source $::env(PROJECT_ROOT)/flow/common/supplies.tcl

# Report the counts and the timing at placement
set clone_largest_after [lindex [registers_over_limit] 0]
set passes [expr { $clone_pass == 1 ? "pass" : "passes" }]
puts "Register cloning: [dict size $clone_registers] registers cloned, $clone_added clones added in $clone_pass $passes"
puts "Register cloning: largest fanout before [describe_loads $clone_largest_before]"
puts "Register cloning: largest fanout after [describe_loads $clone_largest_after], and scan stitching adds one"
puts "Register cloning: after, [llength [$clone_block getInsts]] instances"
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
