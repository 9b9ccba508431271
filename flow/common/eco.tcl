# Setup and hold repair on a routed database, one corner and mode a session (top and tile)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Load one corner and mode
source [file join [file dirname [info script]] eco_session.tcl]
set eco_block [eco_open_session]
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed nets and read them back
# extract_parasitics alone leaves the timer without wire parasitics (23,512 unannotated drivers on top-pass-6),
# and repair_timing then estimates its own: a session read -18 ps of hold where the repair saw +5 ps.
define_process_corner -ext_model_index 0 $corner
proc extract_routes { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
set session 5_4_eco_${mode}_$corner
extract_routes $::env(OBJECTS_DIR)/$session.spef

proc report_eco { mode corner stage } {
  puts [format "eco: %s mode, %s corner, %s: setup %.2f ps, hold %.2f ps (TNS %.1f ps)" $mode $corner $stage \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] \
    [expr { [sta::total_negative_slack_cmd min] * 1e12 }]]
  report_checks -path_delay min -group_path_count 5 -format end
}
report_eco $mode $corner "before repair"

# Change the cells of the paths within a margin to another threshold voltage of the same cell
# The flavours of a cell share their layout but for the implant, so the routed wires stand as they are. Clock gates
# and the clock tree keep their cells, and so do registers unless ECO_HOLD_REGISTERS is 1: then the launching register
# of a hold path may change too, for paths with no other cell, such as a scan input wired to the output of the
# register before it. A cell changes only to an allowed master. Setup paths take the next faster flavour (R to L to
# SL), hold paths the next slower one (SL to L to R), and a cell on a hold path changes only while every path through
# it keeps ECO_HOLD_SETUP_GUARD ps of setup at this corner.
proc other_flavour { name delay } {
  set steps [expr { $delay eq "max" ? {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} :
    {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} }]
  foreach {from to} $steps {
    if { [string match *$from $name] } {
      set other [string range $name 0 end-[string length $from]]$to
      # The list of cells not to use keeps scan flops out of synthesis, which maps plain flops; a scan flop that the
      # scan stage placed may take another flavour of itself
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $other] && !([string match SDF* $name] && $pattern eq "SDF*") } {
          return ""
        }
      }
      return [expr { [[ord::get_db] findMaster $other] eq "NULL" ? "" : $other }]
    }
  }
  return ""
}
proc swap_flavours { delay margin what } {
  global mode corner session
  set swaps [dict create]
  for { set round 1 } { $round <= 3 && [sta::worst_slack_cmd $delay] * 1e12 < $margin } { incr round } {
    # Take the paths' output pins first: a slack query re-times the design and frees the paths found (signal 11)
    set pins {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
      if { [get_property $path slack] * 1.0 >= $margin } {
        continue
      }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        # A port's name has no instance part
        if { [string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output" } {
          dict set pins [get_full_name $pin] $pin
        }
      }
    }
    set count 0
    dict for {name pin} $pins {
      if { $delay eq "min" && [get_property $pin slack_max] * 1.0 < $::env(ECO_HOLD_SETUP_GUARD) } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      set other [other_flavour $master $delay]
      if { [regexp {^(ICG|TIE)} $master] || [[$inst getMaster] isBlock] || $other eq "" } {
        continue
      }
      # A register changes only on a hold path, where ECO_HOLD_REGISTERS allows it, and only while the paths into
      # it keep the setup guard too, since a slower flop also needs more setup time
      if { [regexp {^(SDF|DFF)} $master] } {
        if { $delay ne "min" || !$::env(ECO_HOLD_REGISTERS) } {
          continue
        }
        set guarded 1
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          if { [get_property $input is_clock] } {
            continue
          }
          set slack [get_property $input slack_max]
          if { $slack ne "INF" && $slack * 1.0 < $::env(ECO_HOLD_SETUP_GUARD) } {
            set guarded 0
          }
        }
        if { !$guarded } {
          continue
        }
      }
      replace_cell $cell [get_lib_cells $other]
      dict set swaps [$inst getName] $other
      incr count
    }
    puts [format "eco: %s round %d, %d cells on paths within %s ps changed flavour" $what $round $count $margin]
    if { $count == 0 } {
      break
    }
    extract_routes $::env(OBJECTS_DIR)/$session.spef
    report_eco $mode $corner "after $what round $round"
  }
  # Write the swaps for eco_swap.tcl to make on the routed database as read, and not the database of this session:
  # the extraction here rewrites the wires, and a database written after it (top-pass-16) held a fifth of the
  # routed wire segments and failed sign-off's routing rules 13,000 times (signoff-top-5)
  set swap_file [open $::env(OBJECTS_DIR)/${session}_swaps.txt w]
  dict for {name master} $swaps {
    puts $swap_file "$name $master"
  }
  close $swap_file
  puts "eco: [dict size $swaps] cells to swap written to $::env(OBJECTS_DIR)/${session}_swaps.txt"
}

# Speed up the setup paths in the slow functional session, which runs first
# The flow's extraction read +16.93 ps of setup at SS on top-pass-15 where sign-off read -4.3 ps (signoff-top-4, one
# SRAM read path into a lane register), so paths are sped up to ECO_SETUP_MARGIN on the flow's extraction.
if { $corner eq "slow" && $mode eq "func" } {
  swap_flavours max $::env(ECO_SETUP_MARGIN) setup
}

# Slow down the hold paths in the fast sessions
# On top-pass-17 the flow's extraction read -0.52 ps of hold at FF on scan_out[7], where sign-off had read 0.4 ps
# less than the flow on top-pass-15; the repair that inserts cells is off (below).
if { $corner eq "fast" } {
  swap_flavours min $::env(ECO_HOLD_MARGIN_FAST) hold
}

# Write the hold paths below a slack to the session's report, and return its path
proc write_hold_misses { session slack_max } {
  set misses $::env(REPORTS_DIR)/${session}_hold.rpt
  report_checks -path_delay min -group_path_count 500 -slack_max $slack_max -format end > $misses
  return $misses
}

set margin $::env(ECO_HOLD_MARGIN_[string toupper $corner])
if { [sta::worst_slack_cmd min] * 1e12 >= $margin } {
  puts "eco: hold is met by $margin ps or more, no repair"
  exit
}

# Name the misses and leave the database as it is while the repair is switched off (ECO_REPAIR, set in the Makefile)
if { !$::env(ECO_REPAIR) } {
  set misses [write_hold_misses $session $margin]
  utl::warn FLW 9706 [format "Hold at %.2f ps in the %s %s session, short of the %s ps margin; the repair is off, the\
    database stays as routed (%s)" [expr { [sta::worst_slack_cmd min] * 1e12 }] $corner $mode $margin $misses]
  exit
}

# Note every instance's master and place, and every signal net's pins
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc is_signal_net { net } {
  return [expr { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} }]
}
proc signal_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [is_signal_net $net] } {
      lappend nets $net
    }
  }
  return $nets
}
set before_insts {}
foreach inst [$eco_block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets {}
foreach net [signal_nets $eco_block] {
  dict set before_nets [$net getName] [net_pins $net]
}

# Repair hold with every placed cell held, so that only new cells are placed
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$eco_block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_timing -hold -hold_margin $margin -verbose
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Find the nets whose pins changed, were added, or belong to a new, resized or moved instance
set changed_insts {}
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if { [dict exists $before_insts $name] &&
       [dict get $before_insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    continue
  }
  lappend changed_insts $inst
}
set touched {}
foreach net [signal_nets $eco_block] {
  set name [$net getName]
  if { ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net] } {
    dict set touched $name $net
  }
}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [is_signal_net $net] } {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $changed_insts] new, resized or moved instances, [dict size $touched] nets changed"

# Leave the database as it is when the repair changed nothing, and name what is missed
proc report_misses { mode corner session } {
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  if { $hold >= 0 } {
    return
  }
  set misses [write_hold_misses $session 0]
  utl::warn FLW 9704 [format "Hold missed by %.2f ps after the %s %s session (%s)" $hold $corner $mode $misses]
}
if { [dict size $touched] == 0 } {
  report_eco $mode $corner "unchanged"
  report_misses $mode $corner $session
  exit
}

# Take the wires off the changed nets only, and route them again
# Every other net keeps its wiring, so that the router's clean result stands outside the changes. Routing every
# signal net again (top-pass-6) left 1,117 corner-spacing errors on M2 and M3 and 6 shapes missing from the GDS.
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
# Congestion is allowed and left to the detailed router, since the new buffers crowd the rows beside the registers
# that they delay: top-pass-6's first repair on the routed database stopped here with GRT-0116.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/${session}_congestion.rpt
set routed_before 0
foreach net [signal_nets $eco_block] {
  if { [$net getWire] ne "NULL" } {
    incr routed_before
  }
}
puts "eco: wires taken off $unwired changed nets, $routed_before signal nets keep their wiring"
detailed_route -output_drc $::env(REPORTS_DIR)/${session}_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 9705 "The design has unrouted nets after the ECO"
}

# Fill the rows and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result on the new routes
extract_routes $::env(OBJECTS_DIR)/$session.spef
report_eco $mode $corner "after repair"
report_misses $mode $corner $session
# This database has been through extract_routes, which rewrote the wires of every net in it: written so, top-pass-16
# lost four fifths of its wire segments (signoff-top-5). The repair is off (ECO_REPAIR); before it is switched on,
# its cells and wires must be made on the routed database as read, as eco_swap.tcl makes the flavour swaps.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
