# Constraint check

# Load the design with the flow's libraries
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "check_constraints: [file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_ODB)]"
set failures 0

# Read the constraints and keep every warning
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set read_log [utl::teeStringEnd]

# Fail on any name that matches nothing
set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*not found.*$} $read_log]
foreach line $unmatched {
  puts "FAIL unmatched: $line"
}
if { [llength $unmatched] } {
  incr failures
} else {
  puts "PASS every name in the constraints matches an object"
}

# Fail on any register without a clock
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -no_clock
set clock_log [string trim [utl::teeStringEnd]]
if { $clock_log ne "" } {
  puts "FAIL check_setup reports unclocked registers"
  incr failures
} else {
  puts "PASS every register is clocked"
}

# Fail on any endpoint without a constraint, in the functional mode
# In scan shift, OpenSTA passes no edge through a clock gate whose SE is held high, so the endpoints that
# its registers feed show as unconstrained there. A clock source port carries no data, so it is no endpoint.
if { [string match *_shift.sdc $::env(CHECK_SDC)] } {
  puts "INFO endpoints are judged in the functional mode, since held clock gates leave shift paths untimed"
} else {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set endpoint_log [utl::teeStringEnd]
  set unconstrained {}
  foreach line [split $endpoint_log "\n"] {
    if { [regexp {^  (\S+)$} $line -> name] && $name ni $clock_ports } {
      lappend unconstrained $name
    }
  }
  if { [llength $unconstrained] } {
    puts "FAIL [llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
    incr failures
  } else {
    puts "PASS every endpoint is constrained, apart from the clock sources $clock_ports"
  }
}

if { $failures } {
  puts "check_constraints: $failures checks failed"
  exit 1
}
puts "check_constraints: all checks passed"
