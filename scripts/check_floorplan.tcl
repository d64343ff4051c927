set platform $::env(PLATFORM_DIR)
# CHECK_STAGE is floorplan, placed or routed, and each adds its own checks.
set stage $::env(CHECK_STAGE)
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "CHECK %-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} { incr failures }
}

# TARGETS
set target_utilization 0.63
set utilization_tolerance 0.02
set pin_halo 5.0
set side_halo 1.9
set chain_total 32
set top_signal_layer M7
set corner_reach 3.0

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tech [[ord::get_db] getTech]

proc um {value} { expr {$value / $::dbu} }

proc polygon_points {polygon} {
  set points [$polygon getPoints]
  set list {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend list [$point getX] [$point getY]
  }
  return $list
}

proc polygon_area {points} {
  set sum 0.0
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set sum [expr {$sum + double([lindex $points [expr {2 * $i}]]) * [lindex $points [expr {2 * $j + 1}]] - double([lindex $points [expr {2 * $j}]]) * [lindex $points [expr {2 * $i + 1}]]}]
  }
  expr {abs($sum) / 2.0}
}

proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# OUTLINE
# A 2:1 rectangle less its northeast corner, a quarter of the width by a
# third of the height, within a row or a site.
set die [polygon_points [$block getDieAreaPolygon]]
if {[lrange $die 0 1] eq [lrange $die end-1 end]} { set die [lrange $die 0 end-2] }
set xs [lsort -integer -unique [lmap {x y} $die { set x }]]
set ys [lsort -integer -unique [lmap {x y} $die { set y }]]
set die_w [lindex $xs end]
set die_h [lindex $ys end]
set notch_x [lindex $xs 1]
set notch_y [lindex $ys 1]
set expected [list 0 0 $die_w 0 $die_w $notch_y $notch_x $notch_y $notch_x $die_h 0 $die_h]
set ok [expr {[lsort [lmap {x y} $die { list $x $y }]] eq [lsort [lmap {x y} $expected { list $x $y }]]}]
set ok [expr {$ok && abs(double($die_w) / $die_h - 2.0) < 0.02}]
set ok [expr {$ok && abs(($die_w - $notch_x) - $die_w / 4.0) <= 0.06 * $dbu && abs(($die_h - $notch_y) - $die_h / 3.0) <= 0.28 * $dbu}]
result outline $ok [format "die %.2f x %.2f um, notch from (%.2f, %.2f)" [um $die_w] [um $die_h] [um $notch_x] [um $notch_y]]

# MACROS
# R0 or MY only, on the manufacturing grid, inside the die and not in the notch.
set grid [expr {round([$tech getManufacturingGrid])}]
set macros {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= $die_w && [$box yMax] <= $die_h && !([$box xMax] > $notch_x && [$box yMax] > $notch_y)}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  if {[$inst getOrient] ni {R0 MY} || !$on_grid || !$inside || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
result macros [expr {[llength $macros] > 0 && ![llength $bad]}] "[llength $macros] macros[expr {[llength $bad] ? ", wrong: [lrange $bad 0 4]" : ""}]"

# PIN SIDES AND ORDER
set bad {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_centre $name] x y
  set west [expr {$x < 0.5 * $dbu}]
  set south [expr {$y < 0.5 * $dbu}]
  set notch_west [expr {abs($x - $notch_x) < 0.5 * $dbu && $y > $notch_y}]
  set notch_south [expr {abs($y - $notch_y) < 0.5 * $dbu && $x > $notch_x}]
  if {[string match fabric_* $name] || $name in {fab_clk fab_rst_n}} {
    if {!$west} { lappend bad "$name not west" }
  } elseif {[regexp {^fc([0-3])_} $name -> port]} {
    if {$port < 2 && !$notch_west || $port >= 2 && !$notch_south} { lappend bad "$name off its notch edge" }
  } elseif {$name in {link_clk link_rst_n}} {
    if {hypot($x - $notch_x, $y - $notch_y) > $corner_reach * $dbu} { lappend bad "$name not at the notch corner" }
  } elseif {[string match scan_* $name] || [string match test_* $name]} {
    if {!$south} { lappend bad "$name not south" }
  }
}

# Each port's pins together, fc0 north of fc1 and fc2 west of fc3.
foreach {port axis} {fc0 1 fc1 1 fc2 0 fc3 0} {
  set values [lmap bterm [$block getBTerms] { expr {[string match ${port}_* [$bterm getName]] ? [lindex [pin_centre [$bterm getName]] $axis] : [continue]} }]
  set span($port) [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach {first second} {fc1 fc0 fc2 fc3} {
  if {[lindex $span($first) 1] >= [lindex $span($second) 0]} { lappend bad "$first and $second out of order or mixed" }
}
result pins [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 5] ", "] : "fabric west, fc0 and fc1 north to south and fc2 and fc3 west to east on the notch, test south"}]

# LAYERS
# Pins and signal wires stay on M7 and below, supply pins on M9.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set bad {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "M9"} { lappend bad "[$bterm getName] on [[$box getTechLayer] getName]" }
      } elseif {$level > $top_level} {
        lappend bad "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend bad "[$net getName] wired on [$layer getName]"
      break
    }
  }
}
result layers [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : "signal pins and $wired wired nets on $top_signal_layer and below, supply pins on M9"}]

# STARTING UTILIZATION
# Cells, taps and macros over the notched core.
if {$stage eq "floorplan"} {
  set core [$block getCoreArea]
  set core_notch_x [expr {$notch_x - ($die_w - [$core xMax])}]
  set core_notch_y [expr {$notch_y - ($die_h - [$core yMax])}]
  set core_area [expr {(double([$core dx]) * [$core dy] - double([$core xMax] - $core_notch_x) * ([$core yMax] - $core_notch_y)) / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  set utilization [expr {$used / $core_area}]
  result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of the notched core (%.0f of %.0f um2), target %.0f%%" [expr {100 * $utilization}] $used $core_area [expr {100 * $target_utilization}]]
}

# KEEP-OUTS
# No cell within 5 um of a macro's pin side or 1.9 um of its other sides.
if {$stage in {placed routed}} {
  set zones {}
  foreach inst $macros {
    set box [$inst getBBox]
    set pin_side_west [expr {[$inst getOrient] eq "R0"}]
    set x0 [expr {[$box xMin] - ($pin_side_west ? $pin_halo : $side_halo) * $dbu}]
    set x1 [expr {[$box xMax] + ($pin_side_west ? $side_halo : $pin_halo) * $dbu}]
    lappend zones [list $x0 [expr {[$box yMin] - $side_halo * $dbu}] $x1 [expr {[$box yMax] + $side_halo * $dbu}] [$inst getName]]
  }
  set bad {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1 macro
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend bad "[$inst getName] by $macro"
        break
      }
    }
  }
  result keepouts [expr {![llength $bad]}] [expr {[llength $bad] ? "[llength $bad] cells: [join [lrange $bad 0 2] ", "]" : "no cell in the halos of [llength $macros] macros"}]
}

# SCAN CHAINS
# 32 chains from scan_in to scan_out, each within one domain, balanced within
# its domain, covering every scan flop, and none ending on a synchronizer's
# first stage. A flop's domain is the controller that its clock comes from.
if {$stage in {placed routed}} {
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
  }
  proc domain_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} { return "" }
      set source [$driver getInst]
      if {[regexp {^u_(link|fab)_ctl[./]} [$source getName] -> domain]} { return $domain }
      # Clock gates pass their CLK input, buffers and inverters their only one.
      set gate_clock [$source findITerm CLK]
      set inputs [lmap iterm [$source getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {$gate_clock ne "NULL" && [string match ICG* [[$source getMaster] getName]]} {
        set net [$gate_clock getNet]
      } elseif {[llength $inputs] == 1} {
        set net [[lindex $inputs 0] getNet]
      } else {
        return ""
      }
    }
    return ""
  }
  proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {link_rst_n fab_rst_n test_capture_link test_capture_fab}} { return 1 }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    if {[$source findITerm CLK] eq "NULL"} { return 0 }
    set other [domain_of $source]
    expr {$other ne "" && $other ne $domain}
  }

  # Loads of a net, followed through buffers and inverters, clock inverters
  # too, since repair may put one on a scan flop's output.
  proc loads_of {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach bterm [$net getBTerms] { lappend found $bterm }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
          }
        } else {
          lappend found $iterm
        }
      }
    }
    return $found
  }

  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
  }
  set bad {}
  set lengths {fab {} link {}}
  set visited 0
  for {set chain 0} {$chain < $chain_total} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    if {$in_term eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} { lappend bad "chain $chain has no ports"; continue }
    set net [$in_term getNet]
    set domains {}
    set length 0
    set last ""
    set reaches 0
    while {$net ne "NULL"} {
      set next ""
      foreach load [loads_of $net] {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$chain\]"} { set reaches 1 }
        } elseif {[[$load getMTerm] getName] eq "SI" && [dict exists $scan_flops [[$load getInst] getName]]} {
          set next [$load getInst]
        }
      }
      if {$next eq "" || $reaches} break
      if {[dict get $scan_flops [$next getName]]} { lappend bad "[$next getName] in two chains"; break }
      dict set scan_flops [$next getName] 1
      lappend domains [domain_of $next]
      set last $next
      incr length
      incr visited
      set net [[$next findITerm QN] getNet]
    }
    set domain_set [lsort -unique $domains]
    if {!$reaches} { lappend bad "chain $chain does not reach scan_out\[$chain\]" }
    if {[llength $domain_set] != 1 || $domain_set eq ""} {
      lappend bad "chain $chain mixes or lacks domains ($domain_set)"
      continue
    }
    if {[first_stage $last $domain_set]} { lappend bad "chain $chain ends on synchronizer stage [$last getName]" }
    dict lappend lengths $domain_set $length
  }
  set unchained [llength [lmap {name seen} $scan_flops { expr {$seen ? [continue] : $name} }]]
  if {$unchained} { lappend bad "$unchained scan flops in no chain" }
  foreach domain {fab link} {
    set list [dict get $lengths $domain]
    if {![llength $list]} { lappend bad "no $domain chain"; continue }
    if {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] > 1} { lappend bad "$domain chains unbalanced ($list)" }
  }
  set fab_count [llength [dict get $lengths fab]]
  set fab_flops [tcl::mathop::+ 0 {*}[dict get $lengths fab]]
  set expected [expr {round($chain_total * double($fab_flops) / max(1, $visited))}]
  if {abs($fab_count - $expected) > 1} { lappend bad "$fab_count fabric chains for $fab_flops of $visited flops" }
  result chains [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : "$visited flops, fabric chains [dict get $lengths fab], link chains [dict get $lengths link]"}]
}

puts "CHECK finished with $failures failures"
exit [expr {$failures > 0}]
