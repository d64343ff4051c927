set netlist_file $::env(CASE_NETLIST)
set handle [open $netlist_file]
set netlist [read $handle]
close $handle

# The statement of one instance, from its escaped or plain name to its semicolon.
proc instance_range {name} {
  global netlist
  set start -1
  foreach key [list "\\$name " " $name "] {
    set start [string first $key $netlist]
    if {$start >= 0} break
  }
  if {$start < 0} { error "no instance $name in the netlist" }
  set end [string first ";" $netlist $start]
  list $start $end
}

# Name of the instance of a matching cell at a given place in the netlist.
proc nth_instance {master_pattern index} {
  global netlist
  set names [regexp -all -inline -line "^\\s+$master_pattern\\s+(\\S+)" $netlist]
  set name [lindex $names [expr {2 * $index + 1}]]
  if {$name eq ""} { error "fewer than [expr {$index + 1}] instances of $master_pattern" }
  string trimleft $name "\\"
}

# Ties one pin of an instance to a constant.
proc tie_pin {name pin value} {
  global netlist
  lassign [instance_range $name] start end
  set statement [string range $netlist $start $end]
  set count [regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\($value\)" statement]
  if {$count != 1} { error "instance $name has no pin $pin" }
  set netlist [string replace $netlist $start $end $statement]
}

# Replaces an instance's cell, mapping each new pin to an old pin's net.
proc replace_cell {name master pin_map} {
  global netlist
  lassign [instance_range $name] start end
  set statement [string range $netlist $start $end]
  set connections {}
  foreach {new_pin old_pin} $pin_map {
    if {![regexp "\\.$old_pin\\((\[^()\]*)\\)" $statement -> net]} { error "instance $name has no pin $old_pin" }
    lappend connections ".$new_pin\($net\)"
  }
  set master_start [string last "\n" $netlist $start]
  set netlist [string replace $netlist [expr {$master_start + 1}] $end "  $master [string range $statement 0 [string first " (" $statement]] ([join $connections ", "]);"]
}

proc write_case {} {
  global netlist
  set handle [open $::env(CASE_OUT) w]
  puts -nonewline $handle $netlist
  close $handle
}
