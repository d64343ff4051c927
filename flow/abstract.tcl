set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_DIR)

read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }

# PINS FROM THE TOOL'S ABSTRACT
# Its obstructions cover the outline's bounding box, notch included, so
# only the part before them is kept.
file mkdir $handoff/lef $handoff/work
write_abstract_lef -bloat_occupied_layers $handoff/work/fctx_pins.lef
set file [open $handoff/work/fctx_pins.lef]
set text [read $file]
close $file
set cut [string first "\n  OBS\n" $text]
if {$cut < 0} {
  error "the tool's abstract has no obstruction section"
}
set head [string range $text 0 $cut]

# OUTLINE POLYGON
set corners {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  if {[llength $point] == 2} {
    lassign $point x y
  } else {
    set x [$point getX]
    set y [$point getY]
  }
  set corner "[microns $x] [microns $y]"
  if {$corner ni $corners} {
    lappend corners $corner
  }
}
set points [join $corners]
if {[llength $points] != 12} {
  error "the outline has [expr {[llength $points] / 2}] corners, not the notched six"
}

# M8 SUPPLY STRAPS
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M8"} continue
      lappend straps [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
}

set file [open $handoff/lef/fctx.lef w]
puts -nonewline $file $head
puts $file "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  puts $file "    LAYER $layer ;"
  puts $file "      POLYGON $points ;"
}
puts $file "    LAYER M8 ;"
foreach strap [lsort -unique $straps] {
  puts $file "      RECT $strap ;"
}
puts $file "  END"
puts $file "END fctx"
puts $file ""
puts $file "END LIBRARY"
close $file
puts "LEF wrote $handoff/lef/fctx.lef: outline $points, [llength [lsort -unique $straps]] M8 straps"
