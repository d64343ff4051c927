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

# PARTIAL BLOCKAGES
# The blockages of half density at the notch corner and below the lower
# staging channels steer global placement only. The legalizer and the fill
# take every blockage as full, which left the corner empty and crowded the
# port mux round it, so they are removed before the first legalization.
set half_boxes {}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0.0 && $density < 100.0} {
    set box [$blockage getBBox]
    lappend half_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if {[llength $half_boxes] != 5} {
  error "expected five partial blockages, found [llength $half_boxes]"
}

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

# Cell density in each half-density box
foreach box $half_boxes {
  lassign $box box_x0 box_y0 box_x1 box_y1
  set area 0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    set x0 [expr {max([$cell xMin], $box_x0)}]
    set y0 [expr {max([$cell yMin], $box_y0)}]
    set x1 [expr {min([$cell xMax], $box_x1)}]
    set y1 [expr {min([$cell yMax], $box_y1)}]
    if {$x1 > $x0 && $y1 > $y0} {
      set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  set total [expr {double($box_x1 - $box_x0) * ($box_y1 - $box_y0)}]
  set dbu [$block getDbUnitsPerMicron]
  puts "PLACE half-density box at [format %.1f [expr {$box_x0 / double($dbu)}]] [format %.1f [expr {$box_y0 / double($dbu)}]] um holds [format %.1f [expr {100.0 * $area / $total}]]% cells"
}
save_stage place
