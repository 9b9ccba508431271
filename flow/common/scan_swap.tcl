# Scan flop swap

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# Find the scan enable net
set scan_enable_net [[$scan_block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if { $scan_enable_net eq "NULL" } {
  utl::error FLW 9101 "Scan enable port $::env(SCAN_ENABLE_PORT) drives no net"
}

# Tie every scan input low until the chains are stitched
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie_inst [odb::dbInst_create $scan_block [$scan_db findMaster $tie_cell] scan_tie_low]
set tie_net [odb::dbNet_create $scan_block scan_tie_low]
[$tie_inst findITerm $tie_port] connect $tie_net

# Replace each plain DFFHQN flop by the scan flop of the same drive and Vt
set excluded [expr { [info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {} }]
set swapped 0
set kept {}
foreach inst [$scan_block getInsts] {
  set name [$inst getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt] } {
    continue
  }
  set skip 0
  foreach pattern $excluded {
    if { [string match $pattern $name] } {
      set skip 1
    }
  }
  if { $skip } {
    lappend kept $name
    continue
  }

  # Record the flop's nets, then rebuild it under the same name
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_master [$scan_db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } {
    utl::error FLW 9102 "No scan flop SDFHx${drive}_ASAP7_75t_$vt for $name"
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
puts "Scan swap: $swapped flops replaced by scan flops, [llength $kept] kept plain"
foreach name $kept {
  puts "Scan swap: kept $name"
}

# Give each scan input its own tie cell
set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/$tie_port
