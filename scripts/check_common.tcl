# Reporting shared by the layout checks

# Print a check's result and count the failures
proc report {name problems} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $name: [llength $problems] problems, such as"
    foreach problem [lrange $problems 0 4] { puts "  $problem" }
  } else {
    puts "PASS $name"
  }
}

# Run one check, so that a check that cannot run fails
proc check {name body} {
  if {[catch {uplevel 1 [list report $name [uplevel 1 $body]]} message]} {
    report $name [list "the check could not run: $message"]
  }
}
