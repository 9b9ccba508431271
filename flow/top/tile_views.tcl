# Tile views from the tile's clock tree or its global placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
lassign $::env(TILE_VIEW_SOURCE) database constraints_file
read_db $::env(RESULTS_DIR)/$database
set corner $::env(CORNERS)
set views $::env(TOP_TILE_VIEWS)
puts "tile views: $corner corner from [file tail $::env(RESULTS_DIR)]/$database"

# Drop the clock port's driver, which the timing model would otherwise add to every arc
set sdc_file [open $::env(RESULTS_DIR)/$constraints_file]
set constraints [read $sdc_file]
close $sdc_file
set removed [regsub -all -line {^set_driving_cell .*\[get_ports \{clk\}\]$} $constraints "" constraints]
if { $removed != 1 } {
  utl::error FLW 9511 "$constraints_file has $removed drivers on the clock port, not one"
}
set view_sdc $views/tile_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file $constraints
close $sdc_file
read_sdc $view_sdc

# Time the built tree, so that the model carries the tile's own clock insertion
# Without a tree, the clock reaches the registers at the port's time and the model has no insertion.
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Write this corner's timing view, without source latency, and the outline
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/sado_tile_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/sado_tile.lef
puts "tile views: wrote sado_tile_$corner.lib and sado_tile.lef"
