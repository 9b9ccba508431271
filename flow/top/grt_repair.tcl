# Top timing repair after global route, one corner a session
#
# The flow's own repair loads the slow and fast corners together. There the divided clock aclk takes the slow
# corner's latency up to its divider at the fast corner too, so the flow saw -467.8 ps of hold at the AXI reset
# synchronizer where the fast corner alone has -12.4 ps (top-grt-10 after the tree), and could repair neither.
# The flow's repair at global route is therefore skipped (SKIP_INCREMENTAL_REPAIR), and this script repairs, each
# session on the global-route database, which it rewrites:
# - setup and then hold with the slow corner alone in the functional mode (REPAIR_CORNER = slow),
# - hold with both corners loaded and the divided clocks' hold paths left out (REPAIR_CORNER = both), so that
#   hold buffers see the slow corner's setup,
# - hold with the fast corner alone in the functional mode, then in the shift mode (REPAIR_CORNER = fast,
#   REPAIR_MODE = func or shift).
# With only a slow and a fast session (top-grt-12), the fast corner's hold repair could not see setup and took
# the slow corner's setup from -8.5 ps to -161.3 ps (own timing at global route).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set corner $::env(REPAIR_CORNER)
set library_lists {slow SLOW_LIB_FILES fast FAST_LIB_FILES}
if { $corner eq "both" } {
  set loaded {slow fast}
} elseif { [dict exists $library_lists $corner] } {
  set loaded [list $corner]
} else {
  utl::error FLW 9601 "REPAIR_CORNER is $corner, not slow, both or fast"
}
define_corners {*}$loaded
foreach loaded_corner $loaded {
  foreach library $::env([dict get $library_lists $loaded_corner]) {
    read_liberty -corner $loaded_corner $library
  }
}
set mode $::env(REPAIR_MODE)
if { $mode ni {func shift} || ($mode eq "shift" && $corner eq "both") } {
  utl::error FLW 9603 "REPAIR_MODE is $mode with REPAIR_CORNER $corner, not func, or shift with one corner"
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb
if { $corner eq "both" } {
  # With both corners loaded, leave the hold paths of the divided clocks to the one-corner sessions: here their
  # latency mixes the corners. The other hold paths are repaired where the slow corner's setup is seen.
  read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
  set divided [get_clocks {aclk s_axi_aclk}]
  set_false_path -hold -from $divided
  set_false_path -hold -to $divided
} else {
  # With one corner loaded, read the committed constraints of the mode, as sign-off does, one corner at a time.
  # The flow's constraints carry the tree stage's hold exceptions between clk and aclk (flow/top/clock.tcl), with
  # which no session repaired those paths (top-pass-5: -127 ps at SS and -51 ps at FF at global route, own
  # timing), and port budgets that count from the register nearest the mean arrival at both corners at once.
  # With the fast corner alone that register lies later: top-pass-6's routed outputs res_data missed hold by
  # 41 ps at FF against a register of the fill buffer's gated tree, where the repair at global route saw none.
  source [file join [file dirname [info script]] mode_constraints.tcl]
  read_mode_constraints $mode $::env(REPAIR_CONSTRAINTS)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Time on the global routes
if { ![grt::have_routes] } {
  utl::error FLW 9602 "5_1_grt.odb has no global routes"
}
estimate_parasitics -global_routing

puts "grt_repair: $mode mode, $corner corner before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

if { $corner eq "slow" } {
  # The flow's repair after global routing is skipped, so slew and capacitance are repaired here on the routes
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(GRT_REPAIR_SETUP_MARGIN) -repair_tns 100 -verbose
  # Sign-off times hold at the slow corner too, and the session with both corners leaves out the divided clocks
  repair_timing -hold -hold_margin $::env(GRT_REPAIR_HOLD_MARGIN) -verbose
} else {
  repair_timing -hold -hold_margin $::env(GRT_REPAIR_HOLD_MARGIN) -verbose
}

# Legalize the new and resized cells, and route their nets, in the order of the flow's own repair
# With the incremental mode started ahead of repair_timing, the router stopped with GRT-0228 (an edge usage of
# 65535) during the repair (top-grt-10).
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_${mode}_$corner.rpt
estimate_parasitics -global_routing

puts "grt_repair: $mode mode, $corner corner after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay [expr { $corner eq "slow" ? "max" : "min_max" }] -group_path_count 5 -format end

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
