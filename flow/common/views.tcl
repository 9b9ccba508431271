# Sign-off views of a routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Read this corner's libraries alone
# With several corners in one session, every view gets the slow corner's clock to output.
set corner $::env(VIEW_CORNER)
set library_lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
define_corners $corner
foreach library [set ::env([dict get $library_lists $corner])] {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)
set stem $views/$::env(DESIGN_NAME)

# Drop the clock port's driver, which the timing model would otherwise add to every arc
set sdc_file [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [read $sdc_file]
close $sdc_file
set removed [regsub -all -line {^set_driving_cell .*\[get_ports \{clk\}\]$} $constraints "" constraints]
if { $removed != 1 } {
  utl::error FLW 9121 "6_final.sdc has $removed drivers on the clock port, not one"
}
set view_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file $constraints
close $sdc_file
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Extract and write this corner's parasitics
# The kit has one set of extraction rules, so every corner reads the same figures.
puts "views: extracting parasitics for $corner"
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${stem}_$corner.spef
read_spef -corner $corner ${stem}_$corner.spef

# Report the corner's slack as the view sees it
report_worst_slack -max
report_worst_slack -min

# Write the timing view, without source latency, and the outline and netlist
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner ${stem}_$corner.lib
write_abstract_lef -bloat_occupied_layers $stem.lef
write_verilog -remove_cells [find_physical_only_masters] $stem.v
puts "views: wrote [file tail $stem]_$corner.lib, [file tail $stem]_$corner.spef, [file tail $stem].lef and [file tail $stem].v"
