# Hand-off views against the final netlist's ports. Each item prints PASS or
# FAIL, and the last line counts the failures.
# Arguments: hand-off folder, final netlist.
lassign $argv handoff netlist
set failures 0
proc item {name ok detail} {
  puts [format "VIEWS %-28s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} { incr ::failures }
}
proc slurp {path} {
  if {![file exists $path]} { return "" }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# PORTS OF THE NETLIST
set text [slurp $netlist]
set ports {}
set start [string first "module fctx" $text]
set body [string range $text $start [string first "endmodule" $text $start]]
foreach {- direction range first last names} [regexp -all -inline {\n\s*(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*([^;]+);} $body] {
  foreach name [split [string map {, " "} $names]] {
    if {$name eq ""} continue
    if {$range eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
item "netlist ports" [expr {[llength $ports] > 0}] "[llength $ports] ports in $netlist"

# LEF ABSTRACT
set lef [slurp $handoff/lef/fctx.lef]
set pins [regexp -all -inline -line {^  PIN (\S+)$} $lef]
set lef_pins [dict create]
foreach {- name} $pins { dict set lef_pins $name 1 }
set missing [lmap port $ports { expr {[dict exists $lef_pins $port] ? [continue] : $port} }]
item "lef ports" [expr {$lef ne "" && [llength $missing] == 0}] "[dict size $lef_pins] pins, missing: [lrange $missing 0 4]"
set obs [regexp -inline {\n  OBS\n(.*?)\n  END\n} $lef]
set obs [lindex $obs 1]
set notched 0
set covered {}
foreach {- layer shapes} [regexp -all -inline {LAYER (\S+) ;\n((?:\s+(?:RECT|POLYGON)[^;]*;\n?)+)} $obs] {
  if {[regexp {POLYGON ([-0-9. ]+);} $shapes -> points] && [llength $points] == 12} {
    lappend covered $layer
  }
}
item "lef notched obstructions" [expr {$covered eq {M1 M2 M3 M4 M5 M6 M7}}] "six-corner polygons on: $covered"
foreach supply {VDD VSS} {
  set section [lindex [regexp -inline "  PIN $supply\n(.*?)\n  END $supply" $lef] 1]
  set layers [lsort -unique [lmap {- layer} [regexp -all -inline {LAYER (\S+) ;} $section] {set layer}]]
  item "lef $supply pin" [expr {$layers eq "M9" && [regexp {USE (POWER|GROUND)} $section]}] "layers: $layers"
}
foreach {- name x0 y0 x1 y1} [regexp -all -inline {PIN (fc\d_tx_\w+(?:\[\d+\])?)\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $lef] {
  dict set fc_box $name [list $x0 $y0 $x1 $y1]
}

# LIBERTY MODELS
foreach corner {SS FF} {
  set lib [slurp $handoff/lib/fctx_$corner.lib]
  set lib_pins [dict create]
  foreach {- name} [regexp -all -inline {pin\s*\(\s*"?([^)"]+)"?\s*\)} $lib] { dict set lib_pins $name 1 }
  set missing [lmap port $ports { expr {[dict exists $lib_pins $port] ? [continue] : $port} }]
  item "liberty $corner ports" [expr {$lib ne "" && [llength $missing] == 0}] "[dict size $lib_pins] pins, missing: [lrange $missing 0 4]"
  item "liberty $corner arcs" [expr {[regexp -all {timing_type : setup_rising} $lib] > 0 && [regexp -all {timing_type : rising_edge} $lib] > 0}] "setup and clock-to-output arcs"
}

# CONSTRAINTS
foreach mode {func shift capture} {
  foreach corner {SS FF TT} {
    set sdc [slurp $handoff/sdc/fctx_${mode}_$corner.sdc]
    set bad [regexp -all -line {^\s*source |at_mean_arrival|mean_clock_arrival|/opt/signoff} $sdc]
    item "sdc $mode $corner" [expr {$sdc ne "" && $bad == 0 && [regexp {set_input_delay -clock} $sdc]}] "[llength [split $sdc \n]] lines, $bad lines that need the sign-off helper"
  }
}

# PARASITICS AND NETLISTS
foreach corner {SS FF TT} {
  set path $handoff/spef/fctx_$corner.spef
  set size [expr {[file exists $path] ? [file size $path] : 0}]
  item "spef $corner" [expr {$size > 1000000}] "$size bytes"
}
set plain [slurp $handoff/netlist/fctx.v]
set physical [slurp $handoff/netlist/fctx_physical.v]
item "netlist without fill" [expr {$plain ne "" && ![regexp {FILLER|TAPCELL|DECAP} $plain]}] "[string length $plain] bytes"
item "netlist with fill" [expr {[regexp {FILLER} $physical] && [regexp {TAPCELL} $physical]}] "[string length $physical] bytes"

puts "VIEWS finished with $failures failures"
exit [expr {$failures > 0}]
