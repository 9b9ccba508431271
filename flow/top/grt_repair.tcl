# Top timing repair after global route, one corner a session
#
# The flow's own repair loads the slow and fast corners together. There the divided clock aclk takes the slow
# corner's latency up to its divider at the fast corner too, so the flow saw -467.8 ps of hold at the AXI reset
# synchronizer where the fast corner alone has -12.4 ps (top-grt-10 after the tree), and could repair neither.
# The flow's repair at global route is therefore skipped (SKIP_INCREMENTAL_REPAIR), and this script repairs
# setup and then hold with the slow corner alone (REPAIR_CORNER = slow), then hold with both corners loaded and the divided
# clocks' hold paths left out (REPAIR_CORNER = both), then the divided clocks' hold with the fast corner alone
# (REPAIR_CORNER = fast), each on the global-route database, which it rewrites. With only the first and the last
# session (top-grt-12), the fast corner's hold repair could not see setup and took the slow corner's setup from
# -8.5 ps to -161.3 ps (own timing at global route).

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
read_db $::env(RESULTS_DIR)/5_1_grt.odb
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
# With both corners loaded, leave the hold paths of the divided clocks to the fast corner's own session: here
# their latency mixes the corners. The other hold paths are repaired where the slow corner's setup is seen.
if { $corner eq "both" } {
  set divided [get_clocks {aclk s_axi_aclk}]
  set_false_path -hold -from $divided
  set_false_path -hold -to $divided
} else {
  # With one corner loaded, time hold between clk and aclk, which the tree stage left out of the flow's
  # constraints for the mixed corners' sake (flow/top/clock.tcl). Kept there, no session repaired those paths,
  # and top-pass-5 had -127 ps at SS and -51 ps at FF on them at global route (own timing, one corner a session).
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks aclk]
  unset_path_exceptions -hold -from [get_clocks aclk] -to [get_clocks clk]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Time on the global routes
if { ![grt::have_routes] } {
  utl::error FLW 9602 "5_1_grt.odb has no global routes"
}
estimate_parasitics -global_routing

puts "grt_repair: $corner corner before repair"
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_$corner.rpt
estimate_parasitics -global_routing

puts "grt_repair: $corner corner after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay [expr { $corner eq "slow" ? "max" : "min_max" }] -group_path_count 5 -format end

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
