# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_design.tcl]
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set slack_min $::env(SLACK_MIN_PS)
set failures 0

# Report the worst endpoints, and the worst path of each group with the worst group first
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end
report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -sort_by_slack -fields {slew cap fanout} -digits 1

# Judge setup and hold
# A session without a single timed endpoint returns an infinite slack, which is a failure, not a pass.
foreach {kind delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if { abs($worst) > 1e20 } {
    puts "FAIL $corner $mode $kind: no timed endpoint"
    incr failures
    continue
  }
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  set ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  set line [format "%s %s %s WNS %.1f ps, TNS %.1f ps, limit %s ps, worst %s" $corner $mode $kind $worst $total \
    $slack_min $ends]
  if { $worst >= $slack_min } {
    puts "PASS $line"
  } else {
    puts "FAIL $line"
    incr failures
  }
}

if { $failures } {
  puts "check_flat_timing: $corner $mode, $failures checks failed"
  exit 1
}
puts "check_flat_timing: $corner $mode, all checks passed"
