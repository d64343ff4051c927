# ECO stage on the routed database: the router's last violations, fill, and
# the routed figures on extracted wires.
source $::env(FLOW_DIR)/setup.tcl

read_fast_corner
read_db $build/route.odb
set block [ord::get_db_block]
read_scenes

# LAST ROUTER VIOLATIONS
# The routing stage's call stops once its rounds stop gaining, with the
# violations left at supply vias and dense pins. Each further call on the
# routed wires starts again from those places. A call that gains nothing can
# still be followed by one that gains much, once the router spends its time
# on new starts, so three calls are made unless one leaves no violation.
set violations -1
foreach pass {1 2 3} {
  detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $build/eco_drc.rpt -droute_end_iter 64 -droute_time_limit 900 -verbose 1
  set report [open $build/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "ECO pass $pass leaves $violations violations"
  if {$violations == 0} break
}
puts "ECO router violations $violations in the router's report"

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
puts "ECO instances [expr {[llength [$block getInsts]] - $fill}] without fill, SLVT [format %.1f [expr {100.0 * $slvt / $counted}]]% of $counted cells without taps and macros"

# Saved before extraction, which drops the router's patches.
save_stage eco

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes ECO routed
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
