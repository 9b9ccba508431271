# Reset assertion check

# Time through preset and clear arcs
# OpenSTA builds those arcs only if the variable is set before the design is linked.
set sta_preset_clear_arcs_enabled 1
set corner $::env(CHECK_CORNER)
set failures 0
puts "check_reset_assertion: $corner corner, clear arcs on"

# Read the top with the tiles as their sign-off views
suppress_msg 1212
foreach file [concat $::env(LIBERTY_$corner) $::env(TILE_LIBERTY_$corner)] {
  read_liberty $file
}
read_verilog $::env(TOP_NETLIST)
link_design sado_top
read_spef $::env(TOP_SPEF_$corner)
puts "check_reset_assertion: top parasitics $::env(TOP_SPEF_$corner)"

# Read the functional constraints after the tree, then the assertion bounds
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_sdc $::env(RESET_SDC)
puts "check_reset_assertion: constraints $::env(TOP_SDC) and $::env(RESET_SDC)"

# Judge the falling edge of each reset pin at each output that it forces low
# The bound counts both port budgets, so the delay inside the block is the path's arrival less that at the pin.
set outputs {
  rst_n {job_ready fill_ready}
  s_axi_aresetn {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}
}
foreach {reset ends} $outputs {
  foreach end $ends {
    set path [lindex [find_timing_paths -fall_from [get_ports $reset] -to [get_ports $end] -path_delay max] 0]
    if { $path eq "" } {
      puts "FAIL $corner $reset falling to $end: no timed path"
      incr failures
      continue
    }
    set points [get_property $path points]
    set inside [expr { [get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival] }]
    set slack [get_property $path slack]
    set line [format "%s %s falling to %s: %.1f ps inside the block, slack %.1f ps" $corner $reset $end $inside $slack]
    if { $slack >= 0 } {
      puts "PASS $line"
    } else {
      puts "FAIL $line"
      incr failures
    }
  }
}
report_checks -fall_from [get_ports {rst_n s_axi_aresetn}] -path_delay max -group_path_count 7 -fields {slew cap fanout} \
  -digits 1

if { $failures } {
  puts "check_reset_assertion: $corner, $failures checks failed"
  exit 1
}
puts "check_reset_assertion: $corner, all checks passed"
