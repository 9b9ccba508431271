# Abstract views of a placed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# Drop the clock port's driver, which the timing model would otherwise add to every arc
set sdc_file [open $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).sdc]
set constraints [read $sdc_file]
close $sdc_file
set constraints [regsub -all -line {^set_driving_cell .*\[get_ports \{clk\}\]$} $constraints ""]
set view_sdc $::env(OBJECTS_DIR)/abstract_$::env(CORNERS).sdc
set sdc_file [open $view_sdc w]
puts $sdc_file $constraints
close $sdc_file
read_sdc $view_sdc

# Estimate wires from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write this corner's timing view and the outline
# The model includes source latency, so zero it as the stock abstract step does.
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "abstract: wrote $::env(DESIGN_NAME)_$corner.lib and $::env(DESIGN_NAME).lef"
