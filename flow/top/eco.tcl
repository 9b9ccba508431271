# Top hold repair on the routed database, one corner and one mode a session
#
# The flow repairs hold at global route in the functional mode alone, and with global-route parasitics. Sign-off
# times every mode at every corner on extracted parasitics. This session reads the routed database, extracts it,
# times hold at one corner (ECO_CORNER = slow or fast) in one mode (ECO_MODE = func or shift) with the committed
# constraints, and where hold is missed by more than the margin, inserts hold buffers, places them with every
# other cell held in place, takes the wires off every signal net and routes them again. A session that finds
# nothing to repair leaves the database as it is.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set library_lists {slow SLOW_LIB_FILES fast FAST_LIB_FILES}
if { ![dict exists $library_lists $corner] } {
  utl::error FLW 9701 "ECO_CORNER is $corner, not slow or fast"
}
if { $mode ni {func shift} } {
  utl::error FLW 9702 "ECO_MODE is $mode, not func or shift"
}
define_corners $corner
foreach library $::env([dict get $library_lists $corner]) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/5_route.odb
set eco_block [ord::get_db_block]

# Read the mode's committed constraints, with the clock gates' test enable held at 0 in the shift mode
source [file join [file dirname [info script]] mode_constraints.tcl]
read_mode_constraints $mode $::env(ECO_CONSTRAINTS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed nets
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)

proc report_eco { mode corner stage } {
  puts "eco: $mode mode, $corner corner, $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay min -group_path_count 5 -format end
}
report_eco $mode $corner "before repair"

set margin $::env(ECO_HOLD_MARGIN)
if { [sta::worst_slack_cmd min] * 1e12 >= $margin } {
  puts "eco: hold is met by $margin ps or more, no repair"
  exit
}

# Note every instance's master and place, then repair hold with the fillers out of the way
set before {}
foreach inst [$eco_block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
set removed_fillers 0
foreach name [dict keys $before] {
  if { [$eco_block findInst $name] eq "NULL" } {
    incr removed_fillers
  }
}
puts "eco: $removed_fillers fillers removed"
global_route -start_incremental
set locked {}
foreach inst [$eco_block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
foreach inst $locked {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Count the new, changed and moved instances; every signal net is routed again below
set new_count 0
set changed_count 0
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] } {
      continue
    }
    incr changed_count
  } else {
    incr new_count
  }
}
puts "eco: $new_count new and $changed_count changed instances"
if { $new_count + $changed_count == 0 } {
  utl::error FLW 9704 "Hold is missed by more than $margin ps, and the repair changed no instance"
}

# Route the changed nets, then fill and connect the supplies again
# Congestion is allowed here: the new buffers crowd the rows beside the registers they delay, and the detailed
# router resolves it. Without it, top-pass-6's first repair (662 buffers) stopped with GRT-0116.
global_route -end_incremental -allow_congestion

# Route every signal net again from the new guides
# Routed on top of the remaining wires, top-pass-6's second repair (661 buffers) left the router's first
# iteration with 441 nets broken (checkConnectivity) and the stage failed. The supplies keep their wiring.
set rerouted 0
foreach net [$eco_block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires taken off all $rerouted routed signal nets, to be routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${mode}_${corner}_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 9705 "The design has unrouted nets after the ECO"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result on the new routes
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_eco $mode $corner "after repair"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
