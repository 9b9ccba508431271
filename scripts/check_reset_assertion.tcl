# Reset assertion check

# Time through preset and clear arcs
# OpenSTA builds those arcs only if the variable is set before the design is linked.
set sta_preset_clear_arcs_enabled 1
set corner $::env(CHECK_CORNER)
set limit $::env(RESET_ASSERTION_MAX_PS)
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

# Read the functional constraints without their false path from the AXI reset to the handshake outputs
# A path delay bound from a port counts the clock arrival of the port budget's clock into the path, so this check
# takes the delay from pin to pin off each path and holds it to the bound.
source [file join [file dirname [info script]] sdc_without.tcl]
set ::clock_tree_built 1
read_sdc_without $::env(TOP_SDC) {^set_false_path -from \[get_ports s_axi_aresetn\] } 1 $::env(CHECK_SDC_COPY)
set_propagated_clock [all_clocks]
puts "check_reset_assertion: constraints $::env(TOP_SDC), without the false path from s_axi_aresetn"

# Judge the falling edge of each reset pin at each output that it forces low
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
    set line [format "%s %s falling to %s: %.1f ps from pin to pin, limit %s ps" $corner $reset $end $inside $limit]
    if { $inside <= $limit } {
      puts "PASS $line"
    } else {
      puts "FAIL $line"
      incr failures
    }
  }
}
report_checks -fall_from [get_ports [dict keys $outputs]] -to [get_ports [concat {*}[dict values $outputs]]] \
  -path_delay max -group_path_count 7 -fields {slew cap fanout} -digits 1

if { $failures } {
  puts "check_reset_assertion: $corner, $failures checks failed"
  exit 1
}
puts "check_reset_assertion: $corner, all checks passed"
