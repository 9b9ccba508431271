# Netlist and parasitics for the own checks

# Read the slow corner, whose Liberty warns of timing groups on output pins
suppress_message STA 1212
foreach file $::env(CHECK_LIBERTY) {
  read_liberty $file
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "write_check_views: [$block getName] from $::env(CHECK_ODB)"

# Write the netlist without taps and fillers, which have no timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "write_check_views: netlist $::env(CHECK_NETLIST)"

# Find whether the signal nets carry routing
set routed_nets 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    incr routed_nets
  }
}

# Extract a routed database, or estimate from placement
# The kit has one set of extraction rules, so this one file serves the slow and the fast corner.
source $::env(PLATFORM_DIR)/setRC.tcl
if { $routed_nets } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(CHECK_SPEF)
  set source "extracted by OpenRCX from $routed_nets routed nets"
} else {
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
  set source "estimated from placement, no net is routed"
}
set note [open $::env(CHECK_SPEF).source w]
puts $note $source
close $note
puts "write_check_views: parasitics $::env(CHECK_SPEF), $source"
