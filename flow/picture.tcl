set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTER MARKERS
# Each marker of a router report is drawn as an M9 obstruction, above
# every wire and cell, widened to 0.4 um so that it shows at the scale of
# the picture.
if {[info exists ::env(PICTURE_MARKERS)]} {
  set report [open $::env(PICTURE_MARKERS)]
  set text [read $report]
  close $report
  set marker_layer [[[ord::get_db] getTech] findLayer M9]
  set count 0
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    set xm [expr {($x0 + $x1) / 2.0}]
    set ym [expr {($y0 + $y1) / 2.0}]
    odb::dbObstruction_create $block $marker_layer [expr {round(($xm - 0.2) * $dbu)}] [expr {round(($ym - 0.2) * $dbu)}] [expr {round(($xm + 0.2) * $dbu)}] [expr {round(($ym + 0.2) * $dbu)}]
    incr count
  }
  puts "PICTURE $count markers"
}

# Supply wires hide the cells, so the picture leaves them out.
set options [list -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false}]
# A marker picture also leaves out the signal wires, which hide the
# markers.
if {[info exists ::env(PICTURE_MARKERS)]} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
# A close-up can name the only layers it shows.
if {[info exists ::env(PICTURE_LAYERS)]} {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    set name [$layer getName]
    lappend options -display_option [list Layers/$name [expr {$name in $::env(PICTURE_LAYERS)}]]
  }
}
save_image {*}$options $::env(PICTURE_PNG)
