# Clock tree stage: one tree per domain from its controller, SRAM clock pins
# on the register tree, then setup and hold repair in every mode at the slow
# and fast corners.
source $::env(FLOW_DIR)/setup.tcl

# FAST CORNER LIBRARIES
# setup.tcl has read the slow corner. The fast one is read beside it, and
# each mode gets a scene at either corner.
set corner_libs(slow) {}
set corner_libs(fast) {}
foreach flavour {LVT SLVT} {
  foreach {corner tag} {slow SS fast FF} {
    lappend corner_libs($corner) $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      lappend corner_libs($corner) $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
    }
    lappend corner_libs($corner) $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  }
}
foreach path $corner_libs(fast) {
  read_liberty $path
}
# The SRAM views are typical only and serve both corners.
foreach master $macro_masters {
  lappend corner_libs(slow) $lib_dir/$master.lib
  lappend corner_libs(fast) $lib_dir/$master.lib
}

read_db $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set constraints [file dirname $::env(SDC_FILE)]

# MODES AND SCENES
proc read_modes {} {
  global constraints
  foreach mode {func shift capture} {
    read_sdc -mode $mode $constraints/$mode.sdc
  }
}
set ::clock_tree_built 0
read_modes
foreach mode {func shift capture} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
  }
}
set_mode func
source $platform/setRC.tcl
# Clock wires are estimated on M5, where they will be routed.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# CONTROLLERS AT THE CENTROID OF THEIR SINKS
# Each controller's cells move to the centroid of the domain's register and
# SRAM clock pins when they stand more than 10 um from it.
foreach domain {link fab} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [all_registers -clock ${domain}_occ -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  set mux [$block findInst u_${domain}_ctl.u_clock_mux_cell]
  set location [$mux getLocation]
  set distance [expr {hypot([lindex $location 0] - $x, [lindex $location 1] - $y) / $dbu}]
  puts "CTS $domain sinks $count, centroid [format %.1f [expr {$x / double($dbu)}]] [format %.1f [expr {$y / double($dbu)}]] um, controller [format %.1f $distance] um away"
  if {$distance > 10.0} {
    foreach cell [get_cells u_${domain}_ctl.*] {
      [$block findInst [get_full_name $cell]] setLocation $x $y
    }
    puts "CTS $domain controller moved to the centroid"
  }
}
detailed_placement

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their clock pins are taken off the root nets
# here and hung on the nearest leaf of the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "CTS SRAM clock pins taken off their roots: [llength $sram_clocks]"

# CLOCK TREES
# SLVT buffers keep the insertion delay within the budget with the
# controller. The skew limit leaves room for routing within 60 ps.
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_skew 35 -apply_ndr root_only
report_cts

# SRAM CLOCK PINS ON THE LEAVES
# Each SRAM clock pin gets a buffer of its own beside it, fed from the input
# net of the nearest leaf buffer of its own root. The pin then sits at the
# depth of the registers. Leaves behind a clock gate are never used. An SRAM
# clock pin loads 25 fF, as much as a whole leaf, so its buffer is a strong one.
proc ungated_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set root_domain {}
foreach domain {link fab} {
  set mux_out [get_pins -of_objects [get_cells u_${domain}_ctl.u_clock_mux_cell] -filter "direction == output"]
  dict set root_domain [get_full_name [get_nets -of_objects $mux_out]] $domain
}
set leaves {link {} fab {}}
foreach domain {link fab} {
  set seen {}
  foreach pin [all_registers -clock ${domain}_occ -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set root [ungated_root $net]
    if {![dict exists $root_domain [$root getName]]} continue
    set buffer [$driver getInst]
    set box [$buffer getBBox]
    dict lappend leaves $domain [list $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  puts "CTS $domain ungated leaf buffers [llength [dict get $leaves $domain]]"
}
set index 0
foreach entry $sram_clocks {
  lassign $entry iterm root
  set domain [dict get $root_domain $root]
  # The clock pins sit on the pin edge, west in R0 and east in MY.
  set box [[$iterm getInst] getBBox]
  set px [expr {[[$iterm getInst] getOrient] eq "MY" ? [$box xMax] + 2 * $dbu : [$box xMin] - 2 * $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves $domain] {
    lassign $leaf buffer lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  $iterm connect $feed
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $pin_name] -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] -buffer_name sram_clock_$index -net_name sram_clock_net_$index
  puts "CTS $pin_name fed from [$feed getName] beside [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um"
  incr index
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_modes
set_mode func
estimate_parasitics -placement

# CLOCK FIGURES
# Latency is from the clock port, so it includes the controller, with the
# derates. Skew is between registers joined by a path.
proc report_clock_figures {stage} {
  foreach mode {func capture} {
    foreach corner {slow fast} {
      puts "CTS $stage clocks in ${mode}_$corner"
      report_clock_latency -scenes ${mode}_$corner -clocks {link_occ fab_occ}
      report_clock_skew -scenes ${mode}_$corner -clocks {link_occ fab_occ}
    }
  }
}
report_clock_figures tree

# SETUP AND HOLD REPAIR
# Repair sees every mode at both corners. Hold keeps a small margin, which
# the SRAM inputs need most: their 58 ps hold time takes several buffers.
repair_timing -setup -skip_vt_swap
repair_timing -setup -sequence vt_swap
repair_timing -hold -hold_margin 3
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_figures repaired
foreach scene {func_slow func_fast shift_slow shift_fast capture_slow capture_fast} {
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack] 0]
    puts "CTS $scene $kind worst slack [format %.1f [expr {[$path slack] * 1e12}]] ps"
  }
}
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/cts_hold_paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/cts_setup_paths.txt
set slvt 0
set counted 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
  incr counted
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
puts "CTS instances [llength [$block getInsts]], SLVT [format %.1f [expr {100.0 * $slvt / $counted}]]% of $counted cells without taps and macros"
report_design_area
save_stage cts
