# Top final timing by corner

# Read the extracted parasitics for each corner, since one read leaves the fast corner's hold a few ps off
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report slack over both corners, then the worst setup path at the slow corner and hold path at the fast one
puts "Final timing with the parasitics read for each corner"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
