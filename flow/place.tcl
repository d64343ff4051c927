# Placement stage: timing-driven global placement, scan stitching by
# location, the scan enable tree, legalization and setup repair.
source $::env(FLOW_DIR)/setup.tcl

read_db $build/floorplan.odb
read_constraints
set_layers
set block [ord::get_db_block]

# FIRST GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# CLOCK CONTROLLERS
# Each controller moves to the centroid of its domain's registers, where its
# tree will start.
foreach domain {link fab} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin [all_registers -clock ${domain}_occ -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  foreach cell [get_cells u_${domain}_ctl.*] {
    set inst [$block findInst [get_full_name $cell]]
    $inst setLocation $x $y
  }
  puts "PLACE $domain controller at [format %.1f [expr {$x / double([$block getDbUnitsPerMicron])}]] [format %.1f [expr {$y / double([$block getDbUnitsPerMicron])}]] um"
}

# DESIGN RULES AND SCAN ENABLE TREE
# scan_en is held by case analysis in every mode, so its net is buffered only
# with -case_ports.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# SETUP REPAIR
# Sizing and buffering come first in the netlist's own flavours. Only the
# paths that still miss may then swap cells to SLVT, which keeps SLVT to
# the cells that need it.
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
repair_timing -setup -sequence vt_swap
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/place_paths.txt
report_tns
report_wns
foreach clock {link_occ fab_occ link_clk fab_clk} {
  set path [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
  if {$path ne ""} {
    puts "PLACE worst setup slack $clock [format %.1f [expr {[$path slack] * 1e12}]] ps"
  }
}
set slvt 0
set counted 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
  incr counted
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
puts "PLACE instances [llength [$block getInsts]], SLVT [format %.1f [expr {100.0 * $slvt / $counted}]]% of $counted cells without taps and macros"
report_design_area
save_stage place
