# Free the ports that the functional constraints hold by case analysis, for this session's electrical repair
#
# The functional mode holds scan_en (and at the top test_mode) at a constant. repair_design leaves a constant
# net alone, so without this the scan enable net, which reaches every scan flop, keeps no buffer tree and fails
# the slew limit (tile-pass-2: 8,441 pins). The setting is not written to any database or constraint file, and
# the next step reads the constraints afresh.
if { ![info exists ::env(FREE_HELD_PORTS)] || $::env(FREE_HELD_PORTS) eq "" } {
  error "free_held_ports: FREE_HELD_PORTS is not set"
}
foreach port_name $::env(FREE_HELD_PORTS) {
  set port [get_ports -quiet $port_name]
  if { $port eq "" } {
    error "free_held_ports: no port $port_name"
  }
  unset_case_analysis $port
  puts "free_held_ports: case analysis taken off $port_name for repair_design"
}
