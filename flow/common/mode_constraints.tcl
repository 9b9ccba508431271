# Mode constraints for one-corner sessions

# Read a mode's committed constraints, as sign-off does
# In the shift mode the clock gates' test enable is held at 0 ahead of the constraints. OpenSTA passes no rising
# edge through an ICG whose SE is held at 1, which would leave the gated registers untimed and out of the mean
# clock arrival that the port budgets count from. Held at 0, the gate passes the clock by the same arc.
# OpenSTA then warns with STA-1521 on each SE pin, because scan_en's value 1 reaches it, and keeps the case value.
proc read_mode_constraints { mode constraints } {
  set se_pins {}
  if { $mode eq "shift" } {
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    if { [llength $gates] == 0 } {
      utl::error FLW 9604 "No clock gate found for the shift mode"
    }
    set se_pins [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    set_case_analysis 0 $se_pins
  }
  set ::clock_tree_built 1
  read_sdc $constraints

  # Check that every test enable reads 0 once scan_en is held high
  set held 0
  foreach pin $se_pins {
    if { [sta::pin_sim_logic_value $pin] ne "0" } {
      utl::error FLW 9605 "[get_full_name $pin] reads [sta::pin_sim_logic_value $pin] in the shift mode, not 0"
    }
    incr held
  }
  if { $mode eq "shift" } {
    puts "Mode constraints: test enable held at 0 on $held clock gates"
  }
}
