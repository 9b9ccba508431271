# Tile stage timing report

# Read the tile at the slow corner
# Warning 1212 is the kit's own Liberty, which gives some timing groups on output pins.
suppress_msg 1212
foreach file $::env(LIBERTY_SS) {
  read_liberty $file
}
read_verilog $::env(TILE_NETLIST)
link_design sado_tile
puts "check_stage_timing: sado_tile from $::env(TILE_NETLIST), SS corner, func mode"

# Read the parasitics
read_spef $::env(TILE_SPEF_SS)
set note $::env(TILE_SPEF_SS).source
if { [file exists $note] } {
  set channel [open $note]
  puts "check_stage_timing: parasitics $::env(TILE_SPEF_SS), [string trim [read $channel]]"
  close $channel
} else {
  puts "check_stage_timing: parasitics $::env(TILE_SPEF_SS), given"
}

# Find whether the tile has a clock tree
# Registers on the clk port's own net show that it has none yet. The SDC's port budgets follow the tree
# only when ::clock_tree_built is set before it is read.
set ::clock_tree_built 1
foreach pin [get_pins -of_objects [get_nets clk]] {
  if { [get_property $pin is_register_clock] } {
    set ::clock_tree_built 0
  }
}

# Read the constraints, and propagate the clock through a built tree
read_sdc $::env(TILE_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
  puts "check_stage_timing: clock propagated through the built tree"
} else {
  puts "check_stage_timing: no clock tree, so the clock is ideal"
}
set period [get_property [get_clocks clk] period]
set low_pct $::env(STAGE_MIN_PCT)
set high_pct $::env(STAGE_MAX_PCT)

# Name the stages of the march and of the secant steps
# Each stage lists glob patterns on register names, with each index [n] written as .n and the cell suffix
# removed. Both secant steps pass through the same registers, so one row serves both.
set stages {
  march.accumulate {u_march.*}
  march.clamp {u_locate.clamp_*}
  march.locate {u_locate.out_*}
  march.read {u_interpolate.read_*}
  march.difference {u_interpolate.difference_*}
  march.product {u_interpolate.product_*}
  march.sum {u_interpolate.sum_*}
  march.compare {u_interpolate.out_*}
  pick.samples {u_crossing_pick.u_samples.*}
  pick.first {u_crossing_pick.pick_first.* u_crossing_pick.out_*}
  secant.request {u_secant_unit.request_*}
  secant.ends {u_secant_unit.u_ends.*}
  secant.span {u_secant_unit.span_*}
  secant.offset {u_secant_unit.offset*}
  secant.origin {u_secant_unit.u_spans.*}
  secant.divide_0 {u_secant_unit.u_divider.first_* u_secant_unit.u_divider.stage_valid.0}
}

# Add the divider stages
# Synthesis names the registers of the last two after the divider's outputs.
set divider_outputs {9 u_secant_unit.u_divider.early_* 10 u_secant_unit.u_divider.out_*}
for {set stage 1} {$stage <= 10} {incr stage} {
  set patterns [list u_secant_unit.u_divider.gen_stage.$stage.* u_secant_unit.u_divider.stage_valid.$stage]
  if { [dict exists $divider_outputs $stage] } {
    lappend patterns [dict get $divider_outputs $stage]
  }
  lappend stages secant.divide_$stage $patterns
}

lappend stages \
  secant.delta {u_secant_unit.multiply_delta.* u_secant_unit.multiply_triple.*} \
  secant.multiply {u_secant_unit.gen_multiply.* u_secant_unit.multiply_side.* u_secant_unit.multiply_valid} \
  secant.product_sum {u_secant_unit.sum_*} \
  secant.position {u_secant_unit.position_* u_secant_unit.first_write.*} \
  secant.first {u_secant_unit.u_first.*} \
  secant.clamp {u_secant_unit.u_locate.clamp_*} \
  secant.locate {u_secant_unit.u_locate.out_*} \
  secant.read {u_secant_unit.u_interpolate.read_*} \
  secant.difference {u_secant_unit.u_interpolate.difference_*} \
  secant.product {u_secant_unit.u_interpolate.product_*} \
  secant.sum {u_secant_unit.u_interpolate.sum_*} \
  secant.compare {u_secant_unit.u_interpolate.out_*} \
  secant.narrowed {u_secant_unit.u_narrowed.*}
set pipelines {u_march.* u_locate.* u_interpolate.* u_crossing_pick.* u_secant_unit.*}

# Exempt banks that hold a value for several cycles from the lower bound
# Such a bank is no pipeline stage, and a plain copy into it is short by design.
set held {pick.samples secant.ends secant.origin secant.first secant.narrowed}

# Sort each register's data pin and each clock gate's enable into its stage
# Scan inputs are left out, since their paths are not part of the pipeline.
set failures 0
set unassigned 0
set endpoint_pins {}
set endpoints {}
foreach cell [concat [all_registers -cells] [get_cells -quiet -filter "ref_name =~ ICG*"]] {
  set full_name [get_full_name $cell]
  regsub {\$_.*$} $full_name {} name
  regsub -all {\\} $name {} name
  regsub -all {\[([0-9]+)\]} $name {.\1} name
  set group ""
  foreach {stage patterns} $stages {
    foreach pattern $patterns {
      if { $group eq "" && [string match $pattern $name] } {
        set group $stage
      }
    }
  }
  if { $group eq "" } {
    foreach pattern $pipelines {
      if { [string match $pattern $name] } {
        set group unassigned
      }
    }
  }
  if { $group eq "unassigned" } {
    if { $unassigned < 10 } {
      puts "FAIL register $full_name is in a pipeline but in no stage"
    }
    incr unassigned
    continue
  }
  if { $group eq "" } {
    set group "other.[lindex [split $name .] 0]"
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] in {D ENA} } {
      lappend endpoint_pins $pin
      dict set endpoints [get_full_name $pin] $group
    }
  }
}
if { $unassigned } {
  puts "FAIL $unassigned pipeline registers are in no stage"
  incr failures
}

# Find the worst register-to-register path into each stage
# Paths from the tile's ports, such as the reset, are left to the port budgets, so that they never stand
# in for a stage's own logic.
set worst {}
set counts {}
set paths [find_timing_paths -from [all_registers -clock_pins] -to $endpoint_pins -path_delay max \
  -group_path_count [llength $endpoint_pins] -endpoint_path_count 1]
foreach path $paths {
  set pin [get_property $path endpoint]
  set group [dict get $endpoints [get_full_name $pin]]
  set slack [get_property $path slack]
  dict incr counts $group
  if { ![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0] } {
    dict set worst $group [list $slack $pin [get_full_name [get_property $path startpoint]]]
  }
}

# Tabulate each stage's worst path as a share of the period
# A stage uses the period less its slack, which counts setup, uncertainty and clock skew.
puts [format "     %-20s %-5s %9s %9s %8s %8s  %s" stage kind endpoints slack_ps used_ps used_pct "worst path"]
set judged 0
foreach stage [dict keys $stages] {
  if { ![dict exists $worst $stage] } {
    puts "FAIL stage $stage has no timed path from a register"
    incr failures
    continue
  }
  lassign [dict get $worst $stage] slack pin start
  set used [expr { $period - $slack }]
  set share [expr { 100.0 * $used / $period }]
  set kind [expr { $stage in $held ? "held" : "stage" }]
  set line [format "%-20s %-5s %9d %9.1f %8.1f %8.1f  %s -> %s" $stage $kind [dict get $counts $stage] \
    $slack $used $share $start [get_full_name $pin]]
  if { ($share >= $low_pct || $kind eq "held") && $share <= $high_pct } {
    puts "PASS $line"
  } else {
    puts "FAIL $line"
    incr failures
  }
  incr judged
}

# List the registers outside the pipelines, which are not judged
foreach group [lsort [dict keys $worst]] {
  if { [string match other.* $group] } {
    lassign [dict get $worst $group] slack pin start
    puts [format "INFO %-25s %6d endpoints, slack %.1f ps, %.1f%% of the period" $group \
      [dict get $counts $group] $slack [expr { 100.0 * ($period - $slack) / $period }]]
  }
}

# Print each stage's worst path
foreach stage [dict keys $stages] {
  if { [dict exists $worst $stage] } {
    puts "\nWorst path of $stage"
    report_checks -from [all_registers -clock_pins] -to [lindex [dict get $worst $stage] 1] -path_delay max -digits 1
  }
}

puts [format "check_stage_timing: %d stages judged against %s%% to %s%% of %.0f ps" $judged $low_pct $high_pct $period]
if { $failures } {
  puts "check_stage_timing: $failures checks failed"
  exit 1
}
puts "check_stage_timing: all checks passed"
