# Tile clock tree hook

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)

# Report the tree at both corners
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -setup -scenes $corner
}

# Repair timing and legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect supplies of new buffers
global_connect

# Report setup at the slow corner and hold at the fast one
estimate_parasitics -placement
report_tns
report_wns
report_checks -path_delay max -scenes slow -format end
report_checks -path_delay min -scenes fast -format end
report_check_types -max_slew -max_capacitance -violators -max_count 20
