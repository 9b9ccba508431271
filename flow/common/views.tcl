# Sign-off views of a routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Read this corner's libraries alone
# With several corners in one session, every view gets the slow corner's clock to output.
set corner $::env(VIEW_CORNER)
set library_lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
define_corners $corner
set libraries [set ::env([dict get $library_lists $corner])]
if { [info exists ::env(VIEW_EXTRA_LIBS)] } {
  lappend libraries {*}$::env(VIEW_EXTRA_LIBS)
}
foreach library $libraries {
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
  utl::error FLW 9123 "6_final.sdc has $removed drivers on the clock port, not one"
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

# Write the late timing view, without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner ${stem}_${corner}_late.lib

# Measure each registered output's early and late arrival for each clock from a port, without derates
# The timing model gives an output one clock-to-output table, from the late arrival, and a one-view tool then
# takes it for hold too. The early arrival is sooner, because the cells' early pin capacitances are smaller
# and because several registers can reach one output (tile-pass-5 at SS: 312.7 ps against 328.9 ps to
# scan_out[3]). With the late value the top read hold from u_tile4's scan_out[3] as +18.3 ps, where flat
# timing with the nets across the tile's edge joined gives +3.6 ps.
foreach kind {cell_delay net_delay} {
  set_timing_derate -early -$kind 1.0
  set_timing_derate -late -$kind 1.0
}
set arrivals {}
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  if { $source eq "" || [llength [get_ports -quiet [get_full_name $source]]] == 0 } {
    continue
  }
  foreach edge {rise fall} {
    foreach delay {min max} {
      set ends [find_timing_paths -from $clock -${edge}_to [all_outputs] -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        if { [[get_property $end startpoint] is_top_level_port] } {
          continue
        }
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        dict set arrivals [list [get_full_name [get_property $end endpoint]] [get_full_name $source] $edge] $delay $arrival
      }
    }
  }
}
set shifts {}
dict for {key times} $arrivals {
  if { [dict exists $times min] && [dict exists $times max] } {
    dict set shifts $key [expr { min(0.0, [dict get $times min] - [dict get $times max]) }]
  }
}

# Write the view that the project reads, with the clock-to-output tables at the early arrival
# Setup then reads these paths as much too early. Paths out of the tiles had 170 ps or more of setup slack
# at the top (signoff-top-1), and the late view and flat timing keep the late arrival.
set channel [open ${stem}_${corner}_late.lib]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set related ""
set clocked 0
set table ""
set moved {}
set rewritten {}
foreach line $lines {
  if { [regexp {^\s*pin\("(.+)"\) \{$} $line -> name] } {
    set pin $name
    set clocked 0
  } elseif { [regexp {^\s*timing\(\) \{$} $line] } {
    set clocked 0
  } elseif { [regexp {^\s*related_pin : "(.+)";$} $line -> name] } {
    set related $name
  } elseif { [regexp {timing_type : rising_edge;} $line] } {
    set clocked 1
  } elseif { [regexp {^\s*(\w+)\(\w+\) \{$} $line -> group] } {
    set table $group
  } elseif { $clocked && $table in {cell_rise cell_fall} && [regexp {^(\s*)values\("(.*)"\);$} $line -> indent values] } {
    set key [list $pin $related [expr { $table eq "cell_rise" ? "rise" : "fall" }]]
    if { [dict exists $shifts $key] } {
      set shift [dict get $shifts $key]
      set values [lmap value [split $values ,] { format %.5f [expr { [string trim $value] + $shift }] }]
      set line "${indent}values(\"[join $values {, }]\");"
      lappend moved [list $shift $pin]
    }
  }
  lappend rewritten $line
}
set channel [open ${stem}_$corner.lib w]
puts -nonewline $channel [join $rewritten "\n"]
close $channel
set moved [lsort -real -index 0 [lappend moved {0.0 none}]]
puts [format "views: %d clock-to-output tables moved to the early arrival, by %.1f ps at most (%s)" \
  [expr { [llength $moved] - 1 }] [expr { -[lindex $moved 0 0] }] [lindex $moved 0 1]]

# Write the outline and the netlists
write_abstract_lef -bloat_occupied_layers $stem.lef
write_verilog -remove_cells [find_physical_only_masters] $stem.v
write_verilog ${stem}_physical.v
puts "views: wrote [file tail $stem]_$corner.lib, [file tail $stem]_${corner}_late.lib, [file tail $stem]_$corner.spef, [file tail $stem].lef, [file tail $stem].v and [file tail $stem]_physical.v"
