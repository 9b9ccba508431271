# Tile clock tree hook

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)

# Balance the free tree and each clock gate's branch to the latest of them at SS
# The tree builder balances the clock gates against the free tree only coarsely. In tile-pass-6 the branches of
# the secant spans, job context and tags arrived up to 31 ps before the free tree on this stage's estimate, and
# two lattice rows 15 ps after it, which came to 82.1 ps of skew at SS once routed (limit 80 ps).
source $::env(PROJECT_ROOT)/flow/common/clock_balance.tcl
estimate_parasitics -placement
set tile_block [ord::get_db_block]
set free_net [$tile_block findNet clk_regs]
if { $free_net eq "NULL" } {
  utl::error FLW 9410 "No net clk_regs at the root of the free tree"
}
foreach iterm [$free_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set free_root [[$iterm getInst] findITerm A]
  }
}
set branches [list [list "free tree" $free_root [flop_pins_below $free_net]]]
foreach inst [$tile_block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend branches [list [$inst getName] [$inst findITerm CLK] [flop_pins_below [[$inst findITerm GCLK] getNet]]]
  }
}
set latest 0.0
foreach branch $branches {
  set latest [expr { max($latest, [mean_latency [lindex $branch 2]]) }]
}
foreach branch $branches {
  lassign $branch label input iterms
  delay_group $label [list $input] {mean_latency $iterms} $latest
}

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
