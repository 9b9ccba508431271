# Sessions on the routed database, one corner and mode each

set ::eco_session_dir [file dirname [file normalize [info script]]]

# Open the routed database in the corner ECO_CORNER and the mode ECO_MODE (constraints ECO_CONSTRAINTS), and
# return its block
# Only that corner's libraries are read, since with several corners loaded a session takes the wrong corner's
# delays. The clocks are propagated and the kit's wire figures set; the caller extracts the routes.
proc eco_open_session { } {
  set corner $::env(ECO_CORNER)
  set mode $::env(ECO_MODE)
  set library_lists {slow SLOW_LIB_FILES fast FAST_LIB_FILES}
  if { ![dict exists $library_lists $corner] } {
    utl::error FLW 9711 "ECO_CORNER is $corner, not slow or fast"
  }
  if { $mode ni {func shift} } {
    utl::error FLW 9712 "ECO_MODE is $mode, not func or shift"
  }
  define_corners $corner
  foreach library $::env([dict get $library_lists $corner]) {
    read_liberty -corner $corner $library
  }
  read_db $::env(RESULTS_DIR)/5_route.odb
  uplevel #0 [list source [file join $::eco_session_dir mode_constraints.tcl]]
  read_mode_constraints $mode $::env(ECO_CONSTRAINTS)
  uplevel #0 [list source $::env(PLATFORM_DIR)/setRC.tcl]
  set_propagated_clock [all_clocks]
  return [ord::get_db_block]
}

# Read a file of swaps, one instance name and master a line, as a list of pairs
# Each line is split on white space, not read as a Tcl list, which would take the backslashes out of escaped names.
proc eco_read_swaps { path } {
  set channel [open $path]
  set swaps {}
  foreach line [split [string trim [read $channel]] "\n"] {
    if { $line ne "" } {
      lappend swaps [lrange [regexp -all -inline {\S+} $line] 0 1]
    }
  }
  close $channel
  return $swaps
}
