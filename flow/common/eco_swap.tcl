# Swap the masters that one ECO session chose on the routed database (the top's sessions: faster flavours at SS,
# slower ones at FF; the tile's clock session: slower clock gates and root buffers)
# The session itself extracts the routes, which rewrites their wires in its database, so its swaps are made here on
# the routed database as read. Each swap is to another threshold voltage of the same cell, whose layout is the same
# but for the implant, so the wiring stands as routed.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_session.tcl]
set count 0
foreach swap [eco_read_swaps $::env(ECO_SWAPS)] {
  lassign $swap name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    utl::error FLW 9708 "No instance $name or master $master_name for the swap"
  }
  if { ![$inst swapMaster $master] } {
    utl::error FLW 9709 "Could not swap $name to $master_name"
  }
  incr count
}
puts "eco_swap: $count cells swapped"
if { $count > 0 } {
  write_db $::env(RESULTS_DIR)/5_route.odb
}
