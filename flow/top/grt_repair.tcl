# Top timing repair at global route

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Load the session's corners
# A session loads one corner, as sign-off does, except the session with both corners, whose hold buffers see the
# slow corner's setup. The flow's own repair at global route is skipped (SKIP_INCREMENTAL_REPAIR): with both
# corners loaded, aclk takes the slow corner's latency up to its divider at the fast corner too.
set corner $::env(REPAIR_CORNER)
set mode $::env(REPAIR_MODE)
set library_lists {slow SLOW_LIB_FILES fast FAST_LIB_FILES}
if { $corner eq "both" } {
  set loaded {slow fast}
} elseif { [dict exists $library_lists $corner] } {
  set loaded [list $corner]
} else {
  utl::error FLW 9601 "REPAIR_CORNER is $corner, not slow, both or fast"
}
if { $mode ni {func shift} || ($mode eq "shift" && $corner eq "both") } {
  utl::error FLW 9603 "REPAIR_MODE is $mode with REPAIR_CORNER $corner, not func, or shift with one corner"
}
define_corners {*}$loaded
foreach loaded_corner $loaded {
  foreach library $::env([dict get $library_lists $loaded_corner]) {
    read_liberty -corner $loaded_corner $library
  }
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb

# Read the mode's committed constraints
source [file join [file dirname [info script]] .. common mode_constraints.tcl]
read_mode_constraints $mode $::env(REPAIR_CONSTRAINTS)

# Leave the divided clocks' hold paths to the one-corner sessions when both corners are loaded, since their
# latency mixes the corners there
if { $corner eq "both" } {
  set divided [get_clocks {aclk s_axi_aclk}]
  set_false_path -hold -from $divided
  set_false_path -hold -to $divided
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Time on the global routes
if { ![grt::have_routes] } {
  utl::error FLW 9602 "5_1_grt.odb has no global routes"
}
estimate_parasitics -global_routing

# Report slack and electrical violations
proc report_repair { mode corner stage } {
  puts [format "grt_repair: %s mode, %s corner, %s: setup %.2f ps (TNS %.1f), hold %.2f ps (TNS %.1f),\
    %d slew, %d capacitance violations" $mode $corner $stage \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e12 }] \
    [expr { [sta::worst_slack_cmd min] * 1e12 }] [expr { [sta::total_negative_slack_cmd min] * 1e12 }] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_repair $mode $corner "before repair"

# Hold margin of the corner
# The margins cover the rise from global-route estimates to extracted parasitics, which on top-pass-6 reached
# 42 ps at SS and 13 ps at FF for one endpoint in twenty. The session with both corners uses the fast margin, since
# the slow sessions have already met the slow one.
set hold_margin $::env(GRT_REPAIR_HOLD_MARGIN_[string toupper [expr { $corner eq "both" ? "fast" : $corner }]])

# Find the two-pin signal nets between standard cells whose load pin lies further from the driver than a length
proc long_nets { block length } {
  set found {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] != 2 } {
      continue
    }
    lassign $iterms first second
    set driver [expr { [$first isOutputSignal] ? $first : $second }]
    set load [expr { $driver eq $first ? $second : $first }]
    if { [[[$driver getInst] getMaster] isBlock] || [[[$load getInst] getMaster] isBlock] } {
      continue
    }
    lassign [$driver getAvgXY] found_driver x0 y0
    lassign [$load getAvgXY] found_load x1 y1
    if { $found_driver && $found_load && abs($x1 - $x0) + abs($y1 - $y0) > $length } {
      lappend found [list $net $driver $load $x0 $y0 $x1 $y1]
    }
  }
  return $found
}

# Index the rows' spans by row height, and tell whether a point lies on a row
proc row_spans { block } {
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [$box dy]
    dict lappend spans [expr { [$box yMin] / $height }] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list $height $spans]
}

proc on_row { index x y } {
  lassign $index height spans
  set key [expr { $y / $height }]
  foreach bucket [list $key [expr { $key - 1 }]] {
    if { ![dict exists $spans $bucket] } {
      continue
    }
    foreach span [dict get $spans $bucket] {
      lassign $span x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        return 1
      }
    }
  }
  return 0
}

# Find the point on a row along either L-shaped route of a net that splits it most evenly
proc split_point { index x0 y0 x1 y1 step } {
  set best ""
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  foreach corner [list [list $x0 $y1] [list $x1 $y0]] {
    lassign $corner xc yc
    for { set along 0 } { $along <= $length } { incr along $step } {
      set first [expr { abs($xc - $x0) + abs($yc - $y0) }]
      if { $along <= $first } {
        set x [expr { $x0 + ($xc - $x0) * $along / max($first, 1) }]
        set y [expr { $y0 + ($yc - $y0) * $along / max($first, 1) }]
      } else {
        set second [expr { $length - $first }]
        set x [expr { $xc + ($x1 - $xc) * ($along - $first) / max($second, 1) }]
        set y [expr { $yc + ($y1 - $yc) * ($along - $first) / max($second, 1) }]
      }
      if { ![on_row $index $x $y] } {
        continue
      }
      set longer [expr { max($along, $length - $along) }]
      if { $best eq "" || $longer < [lindex $best 0] } {
        set best [list $longer $x $y]
      }
    }
  }
  return $best
}

if { $corner eq "slow" && $mode eq "func" } {
  # Split every net longer than the buffers' own best repeater spacing at this corner
  # Without a length bound, the repair left 272 um of wire between two of its buffers on top-pass-6, which read
  # 645.9 ps of slew at SS in sign-off against the limit of 320 ps.
  set max_wire_length [expr { ceil([rsz::find_max_wire_length] * 1e6) }]
  puts [format "grt_repair: maximum wire length %.0f um, the shortest best spacing of the repair's buffers at SS" \
    $max_wire_length]
  set repair_args [list -max_wire_length $max_wire_length -slew_margin $::env(GRT_REPAIR_SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN) -verbose]
  repair_design {*}$repair_args

  # Legalize, then buffer each net still too long at a point on a row along its route, and repair again
  # The repair places its buffers along the straight route, on the tiles and SRAMs too, and legalizing moves those
  # to the nearest row: a scan net from a chain end in the central channel to its port by the hub kept 286 um so.
  set block [ord::get_db_block]
  set index [row_spans $block]
  set max_length [ord::microns_to_dbu $max_wire_length]
  set step [ord::microns_to_dbu 2.0]
  proc legalize_on_routes {} {
    global_route -start_incremental
    detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  for { set round 1 } { $round <= 3 } { incr round } {
    legalize_on_routes
    set split 0
    set long [long_nets $block $max_length]
    foreach found $long {
      lassign $found net driver load x0 y0 x1 y1
      set master [[$driver getInst] getMaster]
      if { ![string match BUF* [$master getName]] } {
        set master [[$load getInst] getMaster]
      }
      set point [split_point $index $x0 $y0 $x1 $y1 $step]
      if { ![string match BUF* [$master getName]] || $point eq "" } {
        continue
      }
      lassign $point longer x y
      puts [format "grt_repair: %s, %.0f um from (%.1f, %.1f) to (%.1f, %.1f), buffered at (%.1f, %.1f)" \
        [$net getName] [ord::dbu_to_microns [expr { abs($x1 - $x0) + abs($y1 - $y0) }]] \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      insert_buffer -buffer_cell [$master getName] -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name split_buffer -net_name split_net
      incr split
    }
    puts "grt_repair: round $round, [llength $long] two-pin nets over $max_wire_length um, $split split on a row"
    if { $split == 0 } {
      break
    }
    # Legalize the split buffers before the repair, which legalizes its own buffers with the detailed placer's
    # default reach and stopped with DPL-0036 on three split buffers in top-pass-10
    legalize_on_routes
    repair_design {*}$repair_args
  }
  # Legalize the last round's buffers before the timing repair, which legalizes its own changes with the
  # detailed placer's default reach of 500 sites and 100 rows: top-pass-7's session stopped there with DPL-0036 on
  # two split buffers of the third round, standing where their rows were full.
  if { $split > 0 } {
    legalize_on_routes
  }
  # Keep the repair's buffers in the setup repair: taking two out joined a split net into a two-pin net of 160 um
  # along the central channel (net7799, wire7801 to place7766), which read 393 ps of slew at SS against 320 ps
  # (top-trial-15, on the tile's tree-stage model)
  repair_timing -setup -setup_margin $::env(GRT_REPAIR_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
}

# Repair hold on the global-route estimate
# A repair on placement parasitics, with the clock wires at their extracted figures, was tried in top-pass-11: routed,
# it left -25.7 ps of hold at SS and -65.6 ps at FF, mostly on registers whose clock leaves run long, which the
# placement estimate reads short. The global-route estimate left -6.0 ps at FF in top-pass-10.
# The core outputs get more margin at FF: the routed hold of res_data lay 21 ps below the estimate there
# (top-pass-10), where the east strip's registers are clocked a few ps ahead of the mean that the port budgets
# count from. The margin is an output delay in this session only, not in the committed constraints.
if { $corner ne "slow" } {
  set outputs [get_ports {job_ready fill_ready res_valid res_data*}]
  set_output_delay [expr { -$::env(GRT_REPAIR_OUTPUT_HOLD_MARGIN) }] -min {*}[at_mean_arrival clk] $outputs
  puts "grt_repair: [llength $outputs] core outputs held $::env(GRT_REPAIR_OUTPUT_HOLD_MARGIN) ps longer for hold"
}
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize the new and resized cells, and route their nets
# With the incremental mode started ahead of repair_timing, the router stopped with GRT-0228 (an edge usage of
# 65535) during the repair (top-grt-10).
global_route -start_incremental
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_${mode}_$corner.rpt
estimate_parasitics -global_routing
report_repair $mode $corner "after repair"
if { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 } {
  report_check_types -max_slew -max_capacitance -violators
}

# Name what is still missed, which the repair on the routed database takes up
set hold_slack [expr { [sta::worst_slack_cmd min] * 1e12 }]
if { $hold_slack < $hold_margin } {
  set misses $::env(REPORTS_DIR)/grt_repair_${mode}_${corner}_hold.rpt
  report_checks -path_delay min -group_path_count 200 -slack_max $hold_margin -format end > $misses
  utl::warn FLW 9606 [format "Hold at %.2f ps after the %s %s session, short of its %s ps margin (%s)" \
    $hold_slack $corner $mode $hold_margin $misses]
}
if { [info exists max_length] } {
  set left [long_nets [ord::get_db_block] $max_length]
  if { [llength $left] > 0 } {
    utl::warn FLW 9607 "[llength $left] two-pin nets are still longer than $max_wire_length um, among them\
      [join [lmap found [lrange $left 0 4] { [lindex $found 0] getName }] {, }]"
  }
}
report_checks -path_delay [expr { $corner eq "fast" ? "min" : "min_max" }] -group_path_count 5 -format end

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
