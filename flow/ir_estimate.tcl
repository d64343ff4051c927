source $::env(FLOW_DIR)/setup.tcl

read_db $build/floorplan.odb
read_constraints
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out $build/ir
file mkdir $out

# M8 and M9 carry no resistance in the technology files, so they take the
# extraction rules' value.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ROUGH PLACEMENT
# This placement only spreads the logic power, and it is not saved.
global_placement -skip_io -density $::env(PLACE_DENSITY)
detailed_placement

# POWER
set macro_power {fakeregfile_128x64 0.003 fakeram_256x64 0.004 fakeram7_256x32 0.0025}
set logic_power 0.040
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [dict get $macro_power [$master getName]]
  } else {
    set power [expr {$logic_power * [$master getWidth] * double([$master getHeight]) / $logic_area}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
}
puts "IR power [format %.1f [expr {$total * 1000}]] mW"

# FEED POINTS
# Each rail's HBA lines run east to west every 20 um, those of VSS 10 um
# above those of VDD, and feed every M9 strap of their net that they cross.
set die [$block getDieArea]
set supply_volts 0.63
set toml [open $out/sources.toml w]
foreach {net_name offset volts} [list VDD 5.0 $supply_volts VSS 15.0 0.0] {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}] [expr {[$box getDX] / $dbu}]]
    }
  }
  set points {}
  set file [open $out/$net_name.vsrc w]
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x y0 y1 width
    for {set y $offset} {$y < [$die yMax] / $dbu} {set y [expr {$y + 20.0}]} {
      if {$y < $y0 || $y > $y1} continue
      puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  close $file
  puts $toml "sources.$net_name = \[[join $points {, }]\]"
  puts "IR $net_name [llength $straps] M9 straps, [llength $points] feed points"
  analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.errors.txt
}
close $toml
