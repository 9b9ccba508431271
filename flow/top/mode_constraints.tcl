# Read a mode's committed constraints in a one-corner session, as sign-off does

# In the shift mode, the clock gates' test enable is held at 0 for timing first: OpenSTA passes no rising edge
# through an ICG whose SE is held at 1, which would leave the gated registers untimed and out of the mean clock
# arrival that the port budgets count from. Held at 0, the gate passes the clock by the same arc. It is set ahead
# of the constraints, so that their budgets count the gated registers. In top-pass-6's sessions OpenSTA kept the
# propagated value 1 on the SE pins against it (STA-1521), so the release did not take there.
proc read_mode_constraints { mode constraints } {
  if { $mode eq "shift" } {
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    if { [llength $gates] == 0 } {
      utl::error FLW 9604 "No clock gate found for the shift mode"
    }
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
  set ::clock_tree_built 1
  read_sdc $constraints
}
