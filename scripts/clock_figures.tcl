set platform $::env(PLATFORM_DIR)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set constraints [file normalize $::env(CLOCK_CONSTRAINTS)]
set failures 0

# TARGETS
set skew_limit 60.0
set insertion_limit 380.0
set slvt_limit 25.0

proc result {name ok detail} {
  global failures mode corner
  puts [format "CLOCK %s %s %-22s %s  %s" $mode $corner $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} { incr failures }
}

proc cannot {what message} {
  puts "CLOCK cannot $what: $message"
  puts "CLOCK finished with an error"
  exit 1
}

# LIBRARIES OF THE CORNER
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
if {[catch {
  foreach flavour {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  }
  # The SRAM views are typical only and serve both corners.
  foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$master.lib
  }
} message]} { cannot "read the libraries" $message }

# LAYOUT AND PARASITICS
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$master.lef
  }
  read_def $::env(CLOCK_DEF)
} message]} { cannot "read the layout" $message }
set block [ord::get_db_block]

if {[catch {
  set ::clock_tree_built 1
  read_sdc $constraints/$mode.sdc
  set_propagated_clock [all_clocks]
} message]} { cannot "read the constraints" $message }

# The timer passes no rising edge through a clock gate whose enable is held
# at 1, which func does to the pulse gates through test_mode, and would then
# start the trees at the controller outputs. The case on test_mode is lifted
# here: scan_en at 0 still holds both muxes on the parent clocks, and the
# gate's cells and wires are the same.
if {$mode eq "func"} {
  unset_case_analysis [get_ports test_mode]
}

if {![file readable $::env(CLOCK_SPEF)]} { cannot "read the parasitics" "no file $::env(CLOCK_SPEF)" }
if {[catch { read_spef $::env(CLOCK_SPEF) } message]} { cannot "read the parasitics" $message }
set annotation_file [file join $::env(CLOCK_WORK) annotation_${mode}_$corner.txt]
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { cannot "read the parasitic annotation" $annotation }

# The figures are taken without the derates.
unset_timing_derate

# CLOCK NETWORK
# From the controller's mux output through buffers, inverters and clock
# gates. Every other input pin reached is a sink. Returns {pin inverted}
# pairs, the tree's nets and every pin on the way.
proc clock_network {domain} {
  set block [ord::get_db_block]
  set mux [$block findInst u_${domain}_ctl.u_clock_mux_cell]
  if {$mux eq "NULL"} { return {} }
  set root [[$mux findITerm Y] getNet]
  set sinks {}
  set nets {}
  set pins [list [$mux findITerm Y]]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lappend pins $iterm
      if {[regexp {^(BUF|HB)} $master]} {
        set next [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set next [list [[$inst findITerm Y] getNet] [expr {1 - $inverted}]]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [list [[$inst findITerm GCLK] getNet] $inverted]
      } else {
        lappend sinks [list $iterm $inverted]
        continue
      }
      if {[lindex $next 0] ne "NULL"} {
        lappend queue $next
        lappend pins [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      }
    }
  }
  list $sinks $nets $pins
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# INSERTION DELAY AND SKEW PER DOMAIN
# Register and SRAM clock pins are the sinks. A sink behind an odd number
# of inverters takes the port's falling edge, so that edge is subtracted.
set slew_pins {}
foreach {domain port} {link link_clk fab fab_clk} {
  set network [clock_network $domain]
  if {![llength $network]} { cannot "find the $domain controller" "no instance u_${domain}_ctl.u_clock_mux_cell" }
  lassign $network sinks nets pins
  lappend slew_pins {*}$pins

  # Every driver in the tree must have extracted wires.
  foreach iterm $pins {
    if {[$iterm isOutputSignal] && [string first " [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\n" $annotation] >= 0} {
      cannot "use the parasitics" "the $domain tree's driver [[$iterm getInst] getName] has none"
    }
  }
  set waveform [[get_clocks $port] waveform]
  set rise_edge [lindex $waveform 0]
  set fall_edge [lindex $waveform 1]
  set arrivals {}
  set flops 0
  set macros 0
  set others {}
  foreach entry $sinks {
    lassign $entry iterm inverted
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      incr macros
    } elseif {$pin_name eq "CLK" && [regexp {^(SDFH|DFF)} [$master getName]]} {
      incr flops
    } else {
      lappend others "[$inst getName]/$pin_name"
      continue
    }
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {![string is double -strict $arrival]} { cannot "time the $domain sink [$inst getName]/$pin_name" "arrival '$arrival'" }
    set edge [expr {$inverted ? $fall_edge : $rise_edge}]
    lappend arrivals [list [expr {$arrival - $edge}] "[$inst getName]/$pin_name"]
  }
  if {![llength $arrivals]} { cannot "find the $domain sinks" "no register or SRAM clock pin below the controller" }
  set controller [get_property [get_pins u_${domain}_ctl.u_clock_mux_cell/Y] arrival_max_rise]
  if {![string is double -strict $controller] || $controller <= 0.0} { cannot "time the $domain controller" "arrival '$controller' at its output" }
  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set detail [format "%d flops and %d SRAM pins" $flops $macros]
  if {[llength $others]} { append detail [format ", %d other loads left out (%s)" [llength $others] [lindex $others 0]] }
  append detail [format ", controller output at %.1f ps" $controller]
  result "${domain}_occ sinks" 1 $detail
  result "${domain}_occ insertion" [expr {$latest <= $insertion_limit}] [format "%.1f ps at %s, limit %.0f ps" $latest $latest_pin $insertion_limit]
  result "${domain}_occ skew" [expr {$skew <= $skew_limit}] [format "%.1f ps, earliest %.1f ps at %s, limit %.0f ps" $skew $earliest $earliest_pin $skew_limit]
}

# SLVT SHARE
# Of the cells without taps, fill, decaps and macros.
set counted 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr counted
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
if {$counted == 0} { cannot "count the cells" "the layout has no standard cells" }
set share [expr {100.0 * $slvt / $counted}]
result "SLVT share" [expr {$share <= $slvt_limit}] [format "%.1f%% (%d of %d cells), limit %.0f%%" $share $slvt $counted $slvt_limit]

# CLOCK-PATH SLEW
# Judged only where the constraints set a clock-path max transition.
set slew_limit ""
foreach file [glob $constraints/*.sdc] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      if {![regexp {\s([0-9]+(\.[0-9]+)?)(\s|$)} $line -> slew_limit]} { cannot "read the clock-path slew limit" $line }
    }
  }
  close $handle
}
if {$slew_limit eq ""} {
  puts "CLOCK $mode $corner clock-path slew: not judged, the constraints set no clock-path max transition"
} else {
  set worst 0.0
  set worst_pin ""
  foreach iterm $slew_pins {
    set slew [get_property [sta_pin $iterm] slew_max]
    if {![string is double -strict $slew]} { cannot "read the slew at [[$iterm getInst] getName]" "slew '$slew'" }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  result "clock-path slew" [expr {$worst <= $slew_limit}] [format "%.1f ps at %s over %d pins, limit %s ps" $worst $worst_pin [llength $slew_pins] $slew_limit]
}

puts "CLOCK $mode $corner parasitics: $unannotated unannotated drivers"
puts "CLOCK finished with $failures failures"
exit [expr {$failures > 0}]
