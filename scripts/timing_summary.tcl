lassign $argv reports run run_commit commit
set paths [dict create]
foreach mode {func shift capture} {
  foreach corner {SS FF TT} {
    set path $reports/${mode}_$corner.summary
    if {![file exists $path]} {
      puts stderr "no summary $path"
      exit 1
    }
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
      if {[regexp {^TIMING (\w+) (\w+) (setup|hold) (worst|tns) (\S+)$} $line -> - - kind what value]} {
        dict set figures $mode $corner $kind $what $value
      } elseif {[regexp {^TIMING (\w+) (\w+) (setup|hold) clock (\S+) (\S+) (\S+) (\S+)$} $line -> - - kind clock slack from to]} {
        dict lappend paths "$mode,$corner,$kind" [list $clock $slack $from $to]
      } else {
        puts stderr "unparsed line in $path: $line"
        exit 1
      }
    }
    close $file
  }
}

proc table {header rows} {
  set widths {}
  foreach column [lindex $header 0] { lappend widths [string length $column] }
  foreach row [concat $header $rows] {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set out [list $rule]
  foreach row $header {
    lappend out [string trimright [join [lmap cell $row width $widths { format "%-*s" $width $cell }] "  "]]
  }
  lappend out $rule
  foreach row $rows {
    lappend out [string trimright [join [lmap cell $row width $widths { format "%-*s" $width $cell }] "  "]]
  }
  lappend out $rule
  return [join $out \n]
}

puts "Timing reports of $run"
puts [string repeat = [string length "Timing reports of $run"]]
puts ""
puts "These figures come from the final database of run $run (commit"
puts "``$run_commit``), timed by ``make reports`` at commit ``$commit``, one session"
puts "for each mode and corner with the project's constraints and the parasitics"
puts "extracted from the final database, and written here by"
puts "``make timing-summary``."
puts "Times are in ps, with 5% on-chip variation and 10% at the SRAMs."
puts "The reports themselves stay in ``build/reports``."
puts ""
puts "Summary"
puts "-------"
puts ""
set rows {}
foreach mode {func shift capture} {
  foreach corner {SS FF TT} {
    set row [list $mode $corner]
    foreach kind {setup hold} {
      lappend row [dict get $figures $mode $corner $kind worst] [dict get $figures $mode $corner $kind tns]
    }
    lappend rows $row
  }
}
puts [table {{Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"}} $rows]
puts ""
puts "Worst path of each clock"
puts "------------------------"
puts ""
puts "Each row gives the worst path that ends on the clock's registers or on"
puts "ports timed against it."
puts ""
foreach kind {setup hold} {
  set rows {}
  foreach mode {func shift capture} {
    foreach corner {SS FF TT} {
      foreach entry [dict get $paths "$mode,$corner,$kind"] {
        lassign $entry clock slack from to
        lappend rows [list $mode $corner $clock $slack "``$from``" "``$to``"]
      }
    }
  }
  puts "[string totitle $kind]:"
  puts ""
  puts [table [list [list Mode Corner Clock Slack Start End]] $rows]
  puts ""
}
