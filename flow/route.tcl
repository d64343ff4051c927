# Routing stage: global route, repair on the routes, antenna check, detailed
# route on M2 to M7 with pin access from M1, and fill.
source $::env(FLOW_DIR)/setup.tcl

# FAST CORNER LIBRARIES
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

read_db $build/cts.odb
set block [ord::get_db_block]
set constraints [file dirname $::env(SDC_FILE)]

# MODES AND SCENES
set ::clock_tree_built 1
foreach mode {func shift capture} {
  read_sdc -mode $mode $constraints/$mode.sdc
}
foreach mode {func shift capture} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
  }
}
set_mode func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# TIMING FIGURES
proc report_scenes {stage} {
  foreach scene {func_slow func_fast shift_slow shift_fast capture_slow capture_fast} {
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack] 0]
      puts "ROUTE $stage $scene $kind worst slack [format %.1f [expr {[$path slack] * 1e12}]] ps"
      foreach clock {link_occ fab_occ} {
        set path [lindex [find_timing_paths -scenes $scene -path_group $clock -path_delay $delay -sort_by_slack] 0]
        puts "ROUTE $stage $scene $kind $clock worst slack [format %.1f [expr {[$path slack] * 1e12}]] ps"
      }
    }
  }
  report_tns
}

# GLOBAL ROUTE
# M2 and M3 carry the pin access of dense cells, and the supply straps
# already take their tracks above. A cut of 0.15 on M4 to M7 left 397 tracks
# of overflow on M4 and M6. With none above M3, cuts from 0.30 to 0.10 on M2
# left 20 to 5 tracks, all on M2 near the south test pins and at the
# staging SRAMs' pin edges, where the router still finds free tracks.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4-M7 0.0
global_route -congestion_report_file $build/route_congestion.rpt -congestion_iterations 100 -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_scenes global
# The scan enable's tree has no slews under its case analysis, which is
# lifted for this repair alone.
foreach mode {func shift capture} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
repair_design -slew_margin 10 -case_ports
foreach mode {func shift capture} {
  read_sdc -mode $mode $constraints/$mode.sdc
}
set_mode func
estimate_parasitics -global_routing
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin 3
detailed_placement
check_placement
global_route -congestion_report_file $build/route_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_scenes repaired

# ANTENNAS
# The kit's LEF states no antenna rules, so this check is expected to
# report none.
set antennas [check_antennas -report_file $build/route_antenna.rpt]
puts "ROUTE antenna violations $antennas"

# DETAILED ROUTE
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
set report [open $build/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "ROUTE router violations $violations in the router's report"

# Area before fill, SRAMs included
report_design_area

# FILL
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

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
puts "ROUTE instances [expr {[llength [$block getInsts]] - $fill}] without fill, SLVT [format %.1f [expr {100.0 * $slvt / $counted}]]% of $counted cells without taps and macros"

# Saved before extraction, which drops the router's patches.
save_stage route

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes routed
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/route_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/route_hold_paths.txt
foreach mode {func capture} {
  foreach corner {slow fast} {
    puts "ROUTE clocks in ${mode}_$corner"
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
    puts "ROUTE sink latency in ${mode}_$corner"
    set_mode $mode
    report_clock_latency -scenes ${mode}_$corner -clocks {link_occ fab_occ}
  }
}
