source $::env(FLOW_DIR)/setup.tcl

read_fast_corner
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
set_layers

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

# PORT BUFFERS
# Every switching port gets a buffer of its own between it and the logic.
# Clock and constant ports are left out.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
# buffer_ports leaves out inputs that a mode holds by case analysis, and the
# resets and capture triggers still switch in func. Setup repair would take
# their buffers out again on the bounded paths, so these stay untouched.
foreach port {link_rst_n fab_rst_n test_capture_link test_capture_fab} {
  set net [[$block findBTerm $port] getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_buffer -net_name ${port}_buffered
    puts "CTS buffer on $port"
  }
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
    puts "CTS $port buffer [[$iterm getInst] getName] kept"
  }
}
detailed_placement

# CLOCK TREES
# SLVT buffers keep the insertion delay within the budget with the
# controller. The skew limit leaves room for routing within 60 ps. The SRAM
# clock pins stay on the root nets: the tree builder clusters them with the
# registers around them, so they sit at the registers' depth. Taking them
# off before the tree and feeding each from a leaf's input net afterwards
# left them 50 to 90 ps later than the registers, through the long wires
# from the nearest leaves to the pin edges.
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_skew 35 -apply_ndr root_only
report_cts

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
      set_mode $mode
      report_clock_latency -scenes ${mode}_$corner -clocks {link_occ fab_occ}
      report_clock_skew -scenes ${mode}_$corner -clocks {link_occ fab_occ}
    }
  }
  set_mode func
}
report_clock_figures tree

# DESIGN RULES
# Slew is repaired with a margin, since routing and extraction add to it.
# The scan enable is held by case analysis in every mode, which leaves its
# tree without slews, so the case analysis is lifted for this repair alone.
foreach mode {func shift capture} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
estimate_parasitics -placement
repair_design -slew_margin 10 -case_ports
read_modes
set_mode func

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
    foreach clock {link_occ fab_occ} {
      set path [lindex [find_timing_paths -scenes $scene -path_group $clock -path_delay $delay -sort_by_slack] 0]
      puts "CTS $scene $kind $clock worst slack [format %.1f [expr {[$path slack] * 1e12}]] ps"
    }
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

# SINK LATENCY WITHOUT DERATES
# The skew target is read as the spread of arrivals at register and SRAM
# clock pins. The derates come off for this report alone, after the save.
foreach mode {func shift capture} {
  set_mode $mode
  unset_timing_derate
}
foreach mode {func capture} {
  foreach corner {slow fast} {
    puts "CTS sink latency in ${mode}_$corner"
    set_mode $mode
    report_clock_latency -scenes ${mode}_$corner -clocks {link_occ fab_occ}
  }
}
