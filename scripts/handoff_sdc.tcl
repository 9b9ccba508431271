# Standalone constraints of a routed level

# Read the slow and the fast corner with their parasitics
# The register nearest the mean clock arrival is chosen at both corners at once, as sign-off reads it.
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF_[string toupper $corner])
}
set design [[ord::get_db_block] getName]
puts "handoff_sdc: $design from $::env(HANDOFF_ODB)"

# Read the mode's constraints after the tree
set ::clock_tree_built 1
set source_sdc $::env(HANDOFF_MODE_SDC)
read_sdc $source_sdc
puts "handoff_sdc: read $source_sdc"

# Find the words of each port budget's clock
# The constraints take them from a procedure of the sign-off command, which the delivered file must not name.
set channel [open $source_sdc]
set lines [split [read $channel] "\n"]
close $channel
set words {}
foreach line $lines {
  if { [regexp {^set (\w+) \[at_mean_arrival (\S+)\]$} $line -> name clock] } {
    set options [at_mean_arrival $clock]
    set text ""
    foreach {option value} $options {
      if { $option eq "-reference_pin" } {
        append text " -reference_pin \[get_pins {[get_full_name $value]}\]"
      } else {
        append text " $option $value"
      }
    }
    dict set words $name [string trim $text]
    puts "handoff_sdc: $clock budgets count from [string trim $text]"
  }
}
if { [dict size $words] == 0 } {
  utl::error FLW 9311 "$source_sdc sets no port budget from the mean clock arrival"
}

# Write the constraints with the budgets' clock words spelled out
set output [open $::env(HANDOFF_SDC) w]
set title [lindex $lines 0]
puts $output $title
puts $output "# Written from [file tail $source_sdc] on the routed $design, with the register at the mean clock arrival named"
foreach line [lrange $lines 1 end] {
  if { [regexp {^source .*sdc\.tcl$} $line] } {
    puts $output "set_propagated_clock \[all_clocks\]"
    continue
  }
  if { [regexp {^set (\w+) \[at_mean_arrival } $line] } {
    continue
  }
  dict for {name text} $words {
    set line [string map [list "{*}\$$name" $text] $line]
  }
  if { [regexp {at_mean_arrival|mean_clock_arrival|\{\*\}|^source } $line] } {
    utl::error FLW 9312 "cannot write out the line: $line"
  }
  puts $output $line
}
close $output
puts "handoff_sdc: wrote $::env(HANDOFF_SDC)"
