set handle [open $::env(CASE_TABLE)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set changed 0
set out {}
foreach line $lines {
  lassign $line chain length inverted
  if {$chain == 3} {
    set line "$chain [expr {$length - 1}] [expr {1 - $inverted}]"
    incr changed
  }
  lappend out $line
}
if {$changed != 1} { error "chain 3 is not in the table once" }
set handle [open $::env(CASE_OUT) w]
puts $handle [join $out "\n"]
close $handle
