source $::env(FLOW_DIR)/setup.tcl

read_fast_corner
read_db $build/cts.odb
set block [ord::get_db_block]
set constraints [file dirname $::env(SDC_FILE)]
read_scenes
set_layers

# GLOBAL ROUTE
# M2 and M3 carry the pin access of dense cells, and the supply straps
# already take their tracks above. A cut of 0.15 on M4 to M7 left 397 tracks
# of overflow on M4 and M6. With none above M3, cuts from 0.30 to 0.10 on M2
# left 20 to 5 tracks, all on M2 near the south test pins and at the
# staging SRAMs' pin edges, where the router still finds free tracks.
# A cut of 0.10 on M3 leaves one vertical track over after repair, in the gcell
# at the south end of the east lower staging SRAM's pin edge, where its read
# and write wires turn to the engine logic below the row. A cut of 0.05 only
# moved that track into the engine logic (route-0692-o).
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4-M7 0.0
global_route -congestion_report_file $build/route_congestion.rpt -congestion_iterations 100 -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_scenes ROUTE global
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
# Hold is repaired here for the last time, on global route estimates. A margin
# of 10 ps added 1,722 buffers, 51 router violations and 10 ps of setup loss
# for 1.6 ps on the worst shift path at FF (route-0692-o), so it stays at 3.
repair_timing -hold -hold_margin 3

# Hold padding puts single buffers at the driver end of nets, and no slew
# repair followed it. On route-0692-ad seven such buffers, on nets of 110 to
# 160 um from the intake to the staging SRAMs' data pins, reached 340 to
# 570 ps on extracted wires, beyond the SLVT swap of the ECO stage, so slews
# are repaired once more on the padded nets.
estimate_parasitics -global_routing
repair_design -slew_margin 10
detailed_placement
check_placement
global_route -congestion_report_file $build/route_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_scenes ROUTE repaired

# ANTENNAS
# The kit's LEF states no antenna rules, so this check is expected to
# report none.
set antennas [check_antennas -report_file $build/route_antenna.rpt]
puts "ROUTE antenna violations $antennas"

# DETAILED ROUTE
# M1 is left to pin access.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
set report [open $build/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "ROUTE router violations $violations in the router's report"

save_stage route
