source $::env(FLOW_DIR)/view_setup.tcl

set mode $::env(VIEW_MODE)
set constraints [file normalize $::env(CONSTRAINTS_DIR)]
read_spef $handoff/spef/fctx_$corner.spef
set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc

# MEAN CLOCK ARRIVAL
# The constraints take it from the sign-off helper. The hand-off files get
# the number measured on this database instead.
set arrival [dict create]
foreach clock {link_occ fab_occ} {
  dict set arrival $clock [format %.1f [mean_clock_arrival $clock]]
  puts "SDC $mode $corner mean arrival $clock [dict get $arrival $clock] ps"
}
# Each budget is written on the port clock that the controller passes in
# this mode, so that it counts from that port's edge. On the controller's
# own clock the timer would add the latency up to the controller again.
set reference [dict create link_occ $::occ_source(link) fab_occ $::occ_source(fab)]
set propagated {}
foreach clock [all_clocks] {
  if {[get_property $clock is_propagated]} {
    lappend propagated [get_full_name $clock]
  }
}

# SCAN PORT CLOCKS
# In shift each scan port is timed on the clock of its chain. The clock is
# read back from the port's path, so a port left without one stops the run.
set scan_clock [dict create]
if {$mode eq "shift"} {
  foreach port [get_ports {scan_in* scan_out*}] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set path [lindex [find_timing_paths -from $port -path_delay max] 0]
      set clock [expr {$path eq "" ? "" : [get_property $path startpoint_clock]}]
    } else {
      set path [lindex [find_timing_paths -to $port -path_delay max] 0]
      set clock [expr {$path eq "" ? "" : [get_property $path endpoint_clock]}]
    }
    if {$clock eq ""} {
      error "scan port $name has no clock in shift"
    }
    dict lappend scan_clock [get_full_name $clock] $name
  }
}

# Budget value against the mean arrival: an input arrives later and an
# output is required earlier by the arrival of the clock at the registers.
proc budget {direction clock value} {
  set mean [dict get $::arrival $clock]
  if {$direction eq "input"} {
    return [format %.1f [expr {$value + $mean}]]
  }
  return [format %.1f [expr {$value - $mean}]]
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

# FLATTENING
# Each line is copied, except the sources, which are replaced by the file
# they name, the sign-off helper and its edges, and the scan branch, which
# is written out for this mode alone. Any other control flow stops the run.
proc flatten {path} {
  global mode corner constraints propagated scan_clock
  set out {}
  set lines [read_lines $path]
  set edge_clock [dict create]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^set constraints } $line]} continue
    if {[regexp {^source \$constraints/(\S+)$} $line -> name]} {
      lappend out {*}[flatten $constraints/$name]
      continue
    }
    if {[regexp {^source /opt/signoff/} $line]} {
      lappend out "# Mean clock arrival at the registers in $mode at $corner, in ps from the"
      lappend out "# edge at the clock port, measured on the final database with extracted"
      lappend out "# wires. Each budget is set on the port clock that the controller passes."
      lappend out "# The budgets below add it to each input delay and take it off each output"
      lappend out "# delay, so they assume the built trees' propagated latency."
      foreach clock {link_occ fab_occ} {
        lappend out "# $clock [dict get $::arrival $clock]"
      }
      lappend out "set_propagated_clock \[get_clocks {$propagated}\]"
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      dict set edge_clock $variable $clock
      continue
    }
    if {[regexp {^(\s*)set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (.*)$} $line -> indent direction variable kind value rest]} {
      if {![dict exists $edge_clock $variable]} {
        error "$path: delay on an unknown edge: $line"
      }
      set clock [dict get $edge_clock $variable]
      lappend out "${indent}set_${direction}_delay -clock [dict get $::reference $clock] -$kind [budget $direction $clock $value] $rest"
      continue
    }
    if {[regexp {^if \{\$mode eq "(\w+)"\} \{$} $line -> branch_mode]} {
      set taken {}
      set other {}
      set part taken
      for {incr index} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {$line eq "\} else \{"} {
          set part other
          continue
        }
        if {$line eq "\}"} break
        lappend $part $line
      }
      if {$branch_mode ne "shift"} {
        error "$path: unexpected branch on mode $branch_mode"
      }
      if {$mode eq "shift"} {
        lappend out {*}[scan_budgets $path $taken]
      } else {
        foreach body $other {
          lappend out [regsub {^  } $body {}]
        }
      }
      continue
    }
    if {[regexp {^\s*(if|foreach|for|while|proc)\s} $line] || [regexp {at_mean_arrival|mean_clock_arrival} $line]} {
      error "$path: cannot write this line out: $line"
    }
    lappend out $line
  }
  return $out
}

# Scan budgets of shift, one group of ports a clock, with the values of the
# branch's delay lines.
proc scan_budgets {path body} {
  global scan_clock
  set out [list "# Each scan port is timed on the clock of the chain that it feeds or ends."]
  set delays {}
  foreach line $body {
    if {[regexp {set_(input|output)_delay \{\*\}\$edge -(max|min) (\S+) \$port} $line -> direction kind value]} {
      lappend delays $direction $kind $value
    }
  }
  if {[llength $delays] == 0} {
    error "$path: the shift branch has no scan delays"
  }
  foreach clock [lsort [dict keys $scan_clock]] {
    set inputs [lsort -dictionary [lsearch -all -inline -glob [dict get $scan_clock $clock] scan_in*]]
    set outputs [lsort -dictionary [lsearch -all -inline -glob [dict get $scan_clock $clock] scan_out*]]
    foreach {direction kind value} $delays {
      set ports [expr {$direction eq "input" ? $inputs : $outputs}]
      if {[llength $ports] == 0} continue
      lappend out "set_${direction}_delay -clock [dict get $::reference $clock] -$kind [budget $direction $clock $value] \[get_ports {$ports}\]"
    }
  }
  return $out
}

# WRITE
# The hand-off file keeps every line, and the file for the timing model
# leaves out the port drivers, whose delay would otherwise enter every arc.
set lines [flatten $constraints/$mode.sdc]
set source [expr {[info exists ::env(HANDOFF_SOURCE)] ? $::env(HANDOFF_SOURCE) : "unknown"}]
set title "# Constraints of fctx in $mode at $corner, written by flow/handoff_sdc.tcl from constraints/$mode.sdc and the final database of $source."
file mkdir $handoff/sdc $handoff/work
set file [open $handoff/sdc/fctx_${mode}_$corner.sdc w]
puts $file $title
puts $file [join $lines \n]
close $file
set file [open $handoff/work/fctx_${mode}_${corner}_model.sdc w]
puts $file $title
puts $file "# Port drivers are left out for the timing model."
foreach line $lines {
  if {[regexp {^\s*set_driving_cell } $line]} continue
  puts $file $line
}
close $file
puts "SDC wrote $handoff/sdc/fctx_${mode}_$corner.sdc with [llength $lines] lines"
