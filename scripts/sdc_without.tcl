# Constraints without some lines

# Read a constraints file through a copy without the lines that match a pattern, which must match count lines
proc read_sdc_without { source pattern count copy } {
  set channel [open $source]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines $pattern]
  set dropped [expr { [llength $lines] - [llength $kept] }]
  if { $dropped != $count } {
    puts "FAIL $source: $dropped lines match $pattern, not $count"
    exit 1
  }
  set channel [open $copy w]
  puts $channel [join $kept "\n"]
  close $channel
  read_sdc $copy
}
