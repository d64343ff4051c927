source $::env(FLOW_DIR)/setup.tcl

read_fast_corner
read_db $build/route.odb
set block [ord::get_db_block]
read_scenes

# LAST ROUTER VIOLATIONS
# Router calls on unchanged wires gained nothing after the routing stage
# (route-0692-q: 69, 69 and 69). Each trial here takes the wires off every
# net named at a violation and every net on a cell within a margin of one,
# and routes them again on their global routes beside the fixed wires
# around them. A trial that leaves no fewer violations is taken back with
# its wiring. After a kept trial the margins start again from the smallest.
# On route-0692-s a margin of 0.5 um took 26 violations to 13 and then
# 1 um to 9, while on route-0692-r 4 um did worse than 2 um. Some trials
# leave thousands of markers, which the router puts down to pins walled in
# by supply wires, and are taken back.
# The router writes an open's box with spaces inside the brackets, which
# route-0692-x showed a stricter pattern missing (11 counted of 23), so the
# pattern allows them, and a violation whose box cannot be read stops the
# stage rather than go uncounted.
proc read_violations {path} {
  set handle [open $path]
  set markers {}
  set sources {}
  set entries 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^violation type} $line]} {
      set sources {}
      incr entries
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    } elseif {[regexp {bbox = \(\s*([0-9.]+),\s*([0-9.]+)\s*\) - \(\s*([0-9.]+),\s*([0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list $sources $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  if {[llength $markers] != $entries} {
    error "ECO read [llength $markers] boxes for $entries violations in $path"
  }
  return $markers
}

proc reroute_round {markers margin} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($margin * $dbu)}]
  set names {}
  set boxes {}
  foreach marker $markers {
    lassign $marker sources x0 y0 x1 y1
    foreach item $sources {
      if {[regexp {^net:(.*)$} $item -> name]} { dict set names $name 1 }
    }
    lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
  }
  foreach inst [$block getInsts] {
    # An SRAM under a marker would bring in all its pin nets (482 nets in a
    # trial of route-0692-w), so only cells count.
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL"} { dict set names [$net getName] 1 }
        }
        break
      }
    }
  }
  set count 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set violations [llength [read_violations $build/route_drc.rpt]]
file copy -force $build/route_drc.rpt $build/eco_drc.rpt
set margins {0.5 1.0 2.0}
set step 0
set trial 0
while {$violations > 0 && $step < [llength $margins] && $trial < 8} {
  incr trial
  set margin [lindex $margins $step]
  begin_trial
  set nets [reroute_round [read_violations $build/eco_drc.rpt] $margin]
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/eco_trial_drc.rpt -droute_end_iter 64 -verbose 1
  set left [llength [read_violations $build/eco_trial_drc.rpt]]
  if {$left < $violations} {
    end_trial -keep
    file copy -force $build/eco_trial_drc.rpt $build/eco_drc.rpt
    puts "ECO trial $trial rerouted $nets nets within $margin um, $violations to $left violations, kept"
    set violations $left
    set step 0
  } else {
    end_trial -undo
    puts "ECO trial $trial rerouted $nets nets within $margin um, $violations to $left violations, taken back"
    incr step
  }
}

# CELL TRIALS
# Markers that the rerouting rounds leave sit at one cell's pins. On the final
# database of route-0692-s, outside the flow, the M2 end-of-line markers at
# x 65.4, y 65.7 went when the cell under them was mirrored in its site and
# its own nets routed again, and on route-0692-v mirroring the three AOI221x1
# cells under the last three M1 corner-spacing markers took 3 to 0. Each cell
# under a marker gets up to two trials:
# mirrored in its site, then swapped for each other drive of its function
# that is not barred from repair (AOI221x1 for AOI221xp5, whose pins are
# straight bars). Each trial takes the wires off the cell's signal nets alone
# and routes them again; one that leaves no fewer violations is taken back.
proc cells_under {x0 y0 x1 y1} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set X0 [expr {round($x0 * $dbu)}]
  set Y0 [expr {round($y0 * $dbu)}]
  set X1 [expr {round($x1 * $dbu)}]
  set Y1 [expr {round($y1 * $dbu)}]
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] >= $X0 && [$box xMin] <= $X1 && [$box yMax] >= $Y0 && [$box yMin] <= $Y1} {
      lappend found $inst
    }
  }
  return $found
}

proc mirror_in_site {inst} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
  set box [$inst getBBox]
  lassign [$inst getLocation] ox oy
  $inst setLocation [expr {$ox + $x0 - [$box xMin]}] [expr {$oy + $y0 - [$box yMin]}]
}

# Other drives of a cell's function: the same name before the drive, the
# same threshold flavour, no wider than the cell, and free for repair.
proc other_drives {master} {
  set name [$master getName]
  if {![regexp {^(.+?)x[0-9p]+[a-z]*_(ASAP7_75t_[A-Z]+)$} $name -> base flavour]} { return {} }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {$other_name eq $name || [$other getWidth] > [$master getWidth]} continue
      if {![regexp "^${base}x\[0-9p\]+\[a-z\]*_${flavour}\$" $other_name]} continue
      set cells [get_lib_cells -quiet */$other_name]
      if {[llength $cells] == 0 || [get_property [lindex $cells 0] dont_use]} continue
      lappend found $other_name
    }
  }
  return $found
}

proc unroute_cell_nets {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc cell_trial {inst action} {
  global build violations cell_trials
  incr cell_trials
  set name [$inst getName]
  set before [[$inst getMaster] getName]
  begin_trial
  if {$action eq "mirror"} {
    mirror_in_site $inst
    set what "mirrored $name ($before) to [$inst getOrient]"
  } else {
    replace_cell $name $action
    set what "swapped $name from $before to $action"
  }
  set nets [unroute_cell_nets $inst]
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/eco_trial_drc.rpt -droute_end_iter 64 -verbose 1
  set left [llength [read_violations $build/eco_trial_drc.rpt]]
  if {$left < $violations} {
    end_trial -keep
    file copy -force $build/eco_trial_drc.rpt $build/eco_drc.rpt
    puts "ECO cell trial $cell_trials $what and rerouted its $nets nets, $violations to $left violations, kept"
    set violations $left
    return 1
  }
  end_trial -undo
  puts "ECO cell trial $cell_trials $what and rerouted its $nets nets, $violations to $left violations, taken back"
  return 0
}

set tried {}
set cell_trials 0
foreach marker [read_violations $build/eco_drc.rpt] {
  if {$violations == 0 || $cell_trials >= 16} break
  lassign $marker sources x0 y0 x1 y1
  foreach inst [cells_under $x0 $y0 $x1 $y1] {
    set name [$inst getName]
    if {[dict exists $tried $name]} continue
    dict set tried $name 1
    if {[cell_trial $inst mirror]} continue
    foreach drive [other_drives [$inst getMaster]] {
      if {[cell_trial [$block findInst $name] $drive]} break
    }
  }
}

puts "ECO router violations $violations in the router's report"

# HOLD ON EXTRACTED WIRES
# The routing stage pads hold on global-route estimates. On route-0692-ah
# the extracted wires took 12.5 ps from the path behind scan_in[4], to -5.0
# ps at FF in shift, so hold is repaired once more on extracted wires and
# the new buffers' nets are routed incrementally. Extraction drops the
# router's patches, which the router call after the repair puts back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes ECO extracted
global_route -start_incremental
repair_timing -hold -hold_margin 2
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
file copy -force $build/eco_hold_drc.rpt $build/eco_drc.rpt
set violations [llength [read_violations $build/eco_drc.rpt]]
puts "ECO router violations $violations in the router's report after hold repair"

# Area before fill, SRAMs included
report_design_area

# FILL
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

# SLEW ON EXTRACTED WIRES
# Hold repair puts its buffers in after the route stage's slew repair. On
# route-0692-v one HB1xp67 at the driver end of a 64 um wire to a context
# SRAM's data pin reached 0.323 ns on extracted wires against the kit's
# 0.32 ns. Slews are read on extracted wires in a trial that is taken back,
# since extraction drops the router's patches, and the driver of each pin
# over its limit takes the SLVT twin of its cell, whose footprint and pins
# are the same, so that no wire moves.
# The sign-off's extraction read that buffer 11 ps slower on route-0692-ab
# (323.6 ps against 312.3 ps here), so every pin within 5% of its limit
# counts as over it.
set slew_share 0.95
begin_trial
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_check_types -max_slew -max_count 200 > $build/eco_slew.rpt
end_trial -undo
proc slew_pins {path share} {
  set handle [open $path]
  set pins {}
  set rows 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> pin limit slew slack]} {
      incr rows
      if {$slew > $share * $limit} {
        lappend pins $pin
      }
    } elseif {[regexp {VIOLATED|MET} $line]} {
      error "ECO cannot read the slew report line: $line"
    }
  }
  close $handle
  if {$rows == 0} {
    error "ECO found no slew rows in $path"
  }
  return $pins
}
set slew_pins [slew_pins $build/eco_slew.rpt $slew_share]
set swapped 0
foreach pin_name $slew_pins {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]]] {
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
    set cells [get_lib_cells -quiet */$twin]
    if {[llength $cells] == 0 || [get_property [lindex $cells 0] dont_use]} continue
    replace_cell [$inst getName] $twin
    incr swapped
    puts "ECO slew at $pin_name: [$inst getName] from $master to $twin"
  }
}
puts "ECO slew [llength $slew_pins] pins over [expr {round(100 * $slew_share)}]% of their limit, $swapped drivers swapped"

# COUNTS
set slvt 0
set counted 0
set fill 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    incr fill
    continue
  }
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
  incr counted
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
puts "ECO instances [expr {[llength [$block getInsts]] - $fill}] without fill, SLVT [format %.1f [expr {100.0 * $slvt / $counted}]]% of $counted cells without taps and macros"

# Saved before extraction, which drops the router's patches.
save_stage eco

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes ECO routed
report_check_types -max_slew -max_count 200 > $build/eco_slew_after.rpt
puts "ECO routed slew [llength [slew_pins $build/eco_slew_after.rpt 1.0]] pins over their limit, [llength [slew_pins $build/eco_slew_after.rpt $slew_share]] over [expr {round(100 * $slew_share)}]%"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/eco_hold_paths.txt
foreach mode {func capture} {
  foreach corner {slow fast} {
    puts "ECO clocks in ${mode}_$corner"
    set_mode $mode
    report_clock_latency -scenes ${mode}_$corner -clocks {link_occ fab_occ}
    report_clock_skew -scenes ${mode}_$corner -clocks {link_occ fab_occ}
  }
}

# SINK LATENCY WITHOUT DERATES
# The skew target is read as the spread of arrivals at register and SRAM
# clock pins. The derates come off for this report alone, after the save.
foreach mode {func shift capture} {
  set_mode $mode
  unset_timing_derate
}
foreach mode {func capture} {
  foreach corner {slow fast} {
    puts "ECO sink latency in ${mode}_$corner"
    set_mode $mode
    report_clock_latency -scenes ${mode}_$corner -clocks {link_occ fab_occ}
  }
}
