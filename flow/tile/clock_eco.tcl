# Tile clock skew ECO on the routed database, one corner and mode a session
#
# The tree stage balances the tile's clock gates on placement estimates. Routed, three of the lattice rows' gated
# trees arrive late: their root nets (one BUFx16f to eight BUFx12 across the row) detour on M4 through the lattice
# file, where all 24 row trees overlap, and reach 121 to 192 um of wire against about 80 um for the other rows, so
# the root stage takes 67 to 75 ps in place of 32 to 35 ps at SS (tile-pass-6). The latest sink then sits 82.1 ps
# after the earliest, which belongs to another clock gate's group, against the specification's 80 ps inside a tile.
#
# The choosing session (slow corner, functional mode) measures each register's clock arrival on the routed
# extraction, as the own clock check does, and slows down each clock gate whose registers arrive earlier than the
# latest register less a target skew (below): first the gate itself, then the gate's root buffer, each one flavour at a
# time (SLVT to LVT to RVT). A flavour of a cell has the cell's layout but for the implant, so the wires stand as
# routed and the swaps are made on the routed database by flow/common/eco_swap.tcl. The clock gates are kept out of
# synthesis by the platform's list of cells not to use, which is for mapping; this stage only changes the flavour of
# gates that the RTL instantiates. The other sessions read the swapped database and stop the stage if setup or hold
# falls below zero, or if a swap is missing.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

source [file join [file dirname [info script]] .. common eco_session.tcl]
set block [eco_open_session]
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set task $::env(ECO_TASK)
if { $task ni {choose check} } {
  utl::error FLW 9802 "ECO_TASK is $task, not choose or check"
}

# Extract the routed nets and read them back, since extract_parasitics alone leaves the timer without them
set session 5_4_clock_eco_${mode}_$corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/$session.spef
read_spef $::env(OBJECTS_DIR)/$session.spef

proc slack_ps { delay } {
  return [expr { [sta::worst_slack_cmd $delay] * 1e12 }]
}

# The late arrival of a pin's rising clock edge in ps, as the own clock check takes it; run after a slack query
proc arrival_ps { pin } {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    set arrival [expr { [$path arrival] * 1e12 }]
    if { $latest eq "" || $arrival > $latest } {
      set latest $arrival
    }
  }
  $paths finish
  if { $latest eq "" } {
    utl::error FLW 9803 "No clock arrival at [get_full_name $pin]"
  }
  return $latest
}

# Each register's clock gate: the first ICG back from its clock pin through buffers and inverters, or none
set sinks [all_registers -edge_triggered -clock_pins]
proc driver_cell { pin } {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [expr { [llength $drivers] == 1 ? [get_cells -of_objects $drivers] : "" }]
}
set gate_of {}
set gate_cells {}
foreach sink $sinks {
  set gate ""
  set pin $sink
  while { 1 } {
    set cell [driver_cell $pin]
    if { $cell eq "" } {
      break
    }
    if { [string match ICG* [get_property $cell ref_name]] } {
      set gate [get_full_name $cell]
      dict set gate_cells $gate $cell
      break
    }
    if { ![get_property $cell is_buffer] && ![get_property $cell is_inverter] } {
      break
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  dict lappend gate_of $gate $sink
}

# Earliest and latest register arrival of each clock gate's group ("" is the ungated tree)
proc group_spans { } {
  global gate_of
  slack_ps max
  set spans {}
  dict for {gate pins} $gate_of {
    set early ""
    set late ""
    foreach pin $pins {
      set arrival [arrival_ps $pin]
      if { $early eq "" || $arrival < $early } {
        set early $arrival
      }
      if { $late eq "" || $arrival > $late } {
        set late $arrival
      }
    }
    dict set spans $gate [list $early $late]
  }
  return $spans
}
proc skew_of { spans } {
  set early ""
  set late ""
  dict for {gate span} $spans {
    lassign $span group_early group_late
    if { $early eq "" || $group_early < $early } {
      set early $group_early
    }
    if { $late eq "" || $group_late > $late } {
      set late $group_late
    }
  }
  return [list $early $late]
}
proc report_clock_eco { what spans } {
  global corner mode
  lassign [skew_of $spans] early late
  puts [format "clock_eco: %s mode, %s corner, %s: registers at %.1f to %.1f ps, skew %.1f ps; setup %.2f ps, hold %.2f ps" \
    $mode $corner $what $early $late [expr { $late - $early }] [slack_ps max] [slack_ps min]]
}

# The next slower flavour of a cell, or "" at RVT
proc slower_flavour { master } {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if { [string match *$from $master] } {
      set other [string range $master 0 end-[string length $from]]$to
      return [expr { [[ord::get_db] findMaster $other] eq "NULL" ? "" : $other }]
    }
  }
  return ""
}

# A gate's root buffer: the one buffer on the gate's output net, if there is one
proc root_buffer { gate } {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if { [llength $loads] != 1 } {
    return ""
  }
  set cell [get_cells -of_objects $loads]
  return [expr { [get_property $cell is_buffer] ? $cell : "" }]
}

set spans [group_spans]
report_clock_eco "as routed" $spans

# The target leaves 10 ps of the specification's 80 ps for the top's clock slew at the tile's pin and the flat
# check's own reading; on tile-pass-6 the tile's extraction here and the flat check both read 82.1 ps.
set target 70

if { $task eq "choose" } {
  set swaps [dict create]
  for { set round 1 } { $round <= 4 } { incr round } {
    lassign [skew_of $spans] early late
    set floor [expr { $late - $target }]
    set count 0
    dict for {gate span} $spans {
      if { $gate eq "" || [lindex $span 0] >= $floor } {
        continue
      }
      # Slow the gate first, then its root buffer, one flavour a round
      set gate_cell [dict get $gate_cells $gate]
      foreach cell [list $gate_cell [root_buffer $gate_cell]] {
        if { $cell eq "" } {
          continue
        }
        set master [get_property $cell ref_name]
        set other [slower_flavour $master]
        if { $other ne "" } {
          replace_cell $cell [get_lib_cells $other]
          dict set swaps [[sta::sta_to_db_inst $cell] getName] $other
          puts [format "clock_eco: round %d, %s (registers from %.1f ps): %s %s to %s" $round $gate [lindex $span 0] \
            [get_full_name $cell] $master $other]
          incr count
          break
        }
      }
    }
    if { $count == 0 } {
      break
    }
    set spans [group_spans]
    report_clock_eco "after round $round" $spans
  }
  set swap_file [open $::env(ECO_SWAPS) w]
  dict for {name master} $swaps {
    puts $swap_file "$name $master"
  }
  close $swap_file
  puts "clock_eco: [dict size $swaps] cells to swap written to $::env(ECO_SWAPS)"
} else {
  # Check that the swaps are in the database, and that setup and hold hold in this corner and mode
  set count 0
  foreach swap [eco_read_swaps $::env(ECO_SWAPS)] {
    lassign $swap name master_name
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [[$inst getMaster] getName] ne $master_name } {
      utl::error FLW 9804 "The routed database does not have $name as $master_name"
    }
    incr count
  }
  puts "clock_eco: $count swaps found in the routed database"
  foreach delay {max min} {
    if { [slack_ps $delay] < 0 } {
      report_checks -path_delay $delay -group_path_count 5 -format end
      utl::error FLW 9805 [format "%s slack %.2f ps after the clock swaps in the %s %s session" \
        [expr { $delay eq "max" ? "Setup" : "Hold" }] [slack_ps $delay] $corner $mode]
    }
  }
}
