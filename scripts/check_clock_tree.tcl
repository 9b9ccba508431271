# Clock insertion and skew across the hierarchy

source [file join [file dirname [info script]] flat_design.tcl]
set corner $::env(CHECK_CORNER)
set judged [expr { $corner eq "SS" }]
if { !$::clock_tree_built } {
  puts "FAIL $corner: no clock tree at the top, since the clk port drives registers directly"
  exit 1
}

# Take the late latency of a sink's rising edge from each clock's own edge, in ps
# A divided clock's arrival counts from its own edge, whose time is that of the clk edge that caused it,
# so the latency includes the path through the divider.
proc sink_latencies { pin } {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark] } {
      continue
    }
    set edge [expr { $mark eq "^" ? "rise" : "fall" }]
    set latency [expr { 1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge]) }]
    if { [dict exists $found $clock] } {
      set latency [expr { max($latency, [dict get $found $clock]) }]
    }
    dict set found $clock $latency
  }
  $paths finish
  return $found
}

# Collect the sinks: register clock pins and the SRAMs' clock pins
# The slack query runs the timing search, which gives each pin its paths.
worst_slack -max
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach {master pins} {fakeram_256x64 {clk} fakeregfile_64x64 {wclk rclk}} {
  foreach macro [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach pin $pins {
      dict set sinks [get_full_name $macro]/$pin [get_pins [get_full_name $macro]/$pin]
    }
  }
}

# Measure every sink and sort it into the block's and its tile's groups
set failures 0
set groups {}
set unclocked 0
dict for {name pin} $sinks {
  set latencies [sink_latencies $pin]
  if { [dict size $latencies] == 0 } {
    incr unclocked
    continue
  }
  dict for {clock late} $latencies {
    set domain [expr { $clock eq "clk" ? "clk" : "divided" }]
    dict lappend groups $domain [list $late $name]
    if { $domain eq "clk" && [regexp {^(u_tile[0-7])/} $name -> tile] } {
      dict lappend groups $tile [list $late $name]
    }
  }
}
puts "check_clock_tree: $corner, [dict size $sinks] sinks, $unclocked without a clock"
if { $unclocked } {
  puts "FAIL $corner: $unclocked sinks receive no clock"
  incr failures
}

# Judge a group's largest latency or its spread, at the slow corner only
proc judge { passed line } {
  global failures judged
  if { !$judged } {
    puts "INFO $line"
  } elseif { $passed } {
    puts "PASS $line"
  } else {
    puts "FAIL $line"
    incr failures
  }
}

# Judge insertion through the tree and through the divider
# Skew is the spread of the late latency over the group's sinks.
set limits [dict create clk $::env(LATENCY_MAX_PS) divided $::env(DIVIDED_LATENCY_MAX_PS)]
dict for {domain limit} $limits {
  if { ![dict exists $groups $domain] } {
    puts "FAIL $corner: no $domain sink found"
    incr failures
    continue
  }
  set sorted [lsort -real -index 0 [dict get $groups $domain]]
  lassign [lindex $sorted end] latest latest_name
  set earliest [lindex $sorted 0 0]
  judge [expr { $latest <= $limit }] [format "%s %s insertion %.1f ps at most (%s), limit %s ps, %d sinks" \
    $corner $domain $latest $latest_name $limit [llength $sorted]]
  if { $domain eq "clk" } {
    judge [expr { $latest - $earliest <= $::env(SKEW_MAX_PS) }] \
      [format "%s block skew %.1f ps (%.1f to %.1f ps), limit %s ps" \
        $corner [expr { $latest - $earliest }] $earliest $latest $::env(SKEW_MAX_PS)]
  }
}

# Judge the skew inside each tile, and split its latency at the tile's clk pin
# The latency to the pin is taken at the first cells on the tile's clk net, the root of its own tree.
for {set tile 0} {$tile < 8} {incr tile} {
  if { ![dict exists $groups u_tile$tile] } {
    puts "FAIL $corner: no clocked sink in u_tile$tile"
    incr failures
    continue
  }
  set sorted [lsort -real -index 0 [dict get $groups u_tile$tile]]
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  set boundary {}
  foreach pin [get_pins -quiet -of_objects [get_nets u_tile$tile/clk] -filter "direction == input"] {
    set latencies [sink_latencies $pin]
    if { [dict exists $latencies clk] } {
      lappend boundary [dict get $latencies clk]
    }
  }
  if { [llength $boundary] == 0 } {
    puts "FAIL $corner: no clocked cell on the clk net of u_tile$tile"
    incr failures
    continue
  }
  set at_pin [tcl::mathfunc::min {*}$boundary]
  judge [expr { $latest - $earliest <= $::env(TILE_SKEW_MAX_PS) }] \
    [format "%s u_tile%d skew %.1f ps, limit %s ps; latency %.1f ps to the clk pin plus %.1f to %.1f ps inside" \
      $corner $tile [expr { $latest - $earliest }] $::env(TILE_SKEW_MAX_PS) $at_pin \
      [expr { $earliest - $at_pin }] [expr { $latest - $at_pin }]]
}

# Report the clock tree as OpenSTA sees it
report_clock_latency -digits 1

if { $failures } {
  puts "check_clock_tree: $corner, $failures checks failed"
  exit 1
}
puts "check_clock_tree: $corner, all checks passed"
