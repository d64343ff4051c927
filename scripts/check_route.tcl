if {[llength $argv] != 2} {
  puts "CHECK usage: tclsh scripts/check_route.tcl ROUTE_LOG PENDING_FILE"
  exit 2
}
lassign $argv log_file pending_file

# PENDING ROWS
set pending {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}

# ROUTE LINES
if {![file exists $log_file]} {
  puts "CHECK route     FAIL  no routing log $log_file"
  exit 1
}
set handle [open $log_file]
set lines [split [read $handle] "\n"]
close $handle

set failures 0
set violations ""
set slacks {}
foreach line $lines {
  if {![regexp {^(ROUTE|ECO) } $line]} {
    continue
  }
  if {[regexp {^(ROUTE|ECO) router violations} $line]} {
    if {![regexp {^(?:ROUTE|ECO) router violations (\d+)\M} $line -> violations]} {
      puts "CHECK violations FAIL  unreadable line: $line"
      incr failures
      set violations ""
    }
  } elseif {[regexp {^(?:ROUTE|ECO) routed (\S+) (setup|hold) worst slack (\S+) ps$} $line -> scene kind value]} {
    if {![string is double -strict $value]} {
      puts "CHECK slack     FAIL  unreadable slack in: $line"
      incr failures
      continue
    }
    lappend slacks [list $scene $kind $value]
  }
}

# ROUTER VIOLATIONS
if {$violations eq ""} {
  puts "CHECK violations FAIL  no router violation count in $log_file"
  incr failures
} elseif {$violations > 0} {
  if {"router_violations" in $pending} {
    puts "CHECK violations OPEN  $violations, listed in $pending_file"
  } else {
    puts "CHECK violations FAIL  $violations router violations, not listed"
    incr failures
  }
} else {
  puts "CHECK violations PASS  0"
}

# ROUTED SLACK
set scenes {func_slow func_fast shift_slow shift_fast capture_slow capture_fast}
foreach scene $scenes {
  foreach kind {setup hold} {
    set found 0
    foreach entry $slacks {
      lassign $entry entry_scene entry_kind value
      if {$entry_scene ne $scene || $entry_kind ne $kind} {
        continue
      }
      set found 1
      if {$value < 0.0} {
        if {"routed_slack" in $pending} {
          puts "CHECK slack     OPEN  $scene $kind $value ps, listed in $pending_file"
        } else {
          puts "CHECK slack     FAIL  $scene $kind $value ps"
          incr failures
        }
      }
    }
    if {!$found} {
      puts "CHECK slack     FAIL  no routed $kind slack for $scene"
      incr failures
    }
  }
}

puts "CHECK finished with $failures failures"
exit [expr {$failures > 0}]
