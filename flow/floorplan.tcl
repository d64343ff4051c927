source $::env(FLOW_DIR)/setup.tcl

read_layout_views
read_verilog $::env(NETLIST)
link_design $top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# CELL AND MACRO AREA
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict lappend macros [$master getName] $inst
  } else {
    # Flops count as the scan flops that replace them after the floorplan.
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} [$master getName] -> drive flavour]} {
      set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
      set area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

# Instances of one master in name order, so that engine and bank follow the RTL.
foreach master [dict keys $macros] {
  set by_name {}
  foreach inst [dict get $macros $master] {
    dict set by_name [$inst getName] $inst
  }
  dict set macros $master [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
}
puts "FLOORPLAN cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"

# MACRO SIZES
set site_width 0.054
set row_height 0.270
set tag_master [[ord::get_db] findMaster fakeram7_256x32]
set stage_master [[ord::get_db] findMaster fakeregfile_128x64]
set context_master [[ord::get_db] findMaster fakeram_256x64]
set tag_w [microns [$tag_master getWidth]]
set tag_h [microns [$tag_master getHeight]]
set stage_w [microns [$stage_master getWidth]]
set stage_h [microns [$stage_master getHeight]]
set context_w [microns [$context_master getWidth]]
set context_h [microns [$context_master getHeight]]

# MARGINS
# Pin sides keep 5 um free of cells, so that wires reach the M4 pins, and
# other sides 2 um. Gaps between macros are either closed by these halos or
# wide enough for rows with taps of their own.
set margin 1.08
set pin_halo 5.0
set side_halo 2.0
set pin_channel [expr {2 * $pin_halo}]
set back_gap [expr {2 * $side_halo}]
set row_gap 10.0
set intake_strip 20.0
set tap_gap 26.0
set engine_room 20.0
set utilization 0.63

# MACRO SKETCH
# Tags: one face-to-face pair in the northwest of the intake strip. Staging:
# two rows of four face-to-face pairs, back to back, the upper row east of the
# tags. Contexts: one row along the south edge east of the lower staging row,
# each with its pin channel to the west. The sketch gives the least core that
# holds them with the intake strip, room for engines 0 and 1 west of the
# notch, and channels above and below the staging band.
set tag_pair_w [expr {2 * $tag_w + $pin_channel}]
set pair_w [expr {2 * $stage_w + $pin_channel}]
set staging_w [expr {4 * $pair_w}]
set staging_h [expr {2 * $stage_h + $row_gap}]
set context_row_w [expr {4 * ($context_w + $pin_halo)}]
set upper_x [expr {$intake_strip + $tag_pair_w + $back_gap}]
set lower_x $intake_strip
set sketch_w [expr {max(($upper_x + $staging_w + $engine_room) / 0.75, $lower_x + $staging_w + $tap_gap + $context_row_w)}]
set sketch_h [expr {$staging_h + 2 * 12.0}]

# OUTLINE FROM UTILIZATION
# Taps take one 0.108 um cell every 25 um of each row on average.
set tap_area_per_um2 [expr {0.108 * $row_height / 25.0 / $row_height}]
set needed [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set core_h [expr {sqrt($needed * 12.0 / 11.0 / 2.0)}]
  set core_w [expr {2.0 * $core_h}]
  set notched [expr {11.0 / 12.0 * $core_w * $core_h}]
  set needed [expr {($cell_area + $macro_area + $tap_area_per_um2 * $notched) / $utilization}]
}
set core_w [expr {max($core_w, $sketch_w, 2.0 * $sketch_h)}]
set core_h [expr {$core_w / 2.0}]
set die_h [expr {ceil(($core_h + 2 * $margin) / (2 * $row_height)) * 2 * $row_height}]
set die_w [expr {round(2 * $die_h / $site_width) * $site_width}]
set notch_w [expr {round($die_w / 4.0 / $site_width) * $site_width}]
set notch_h [expr {round($die_h / 3.0 / $row_height) * $row_height}]
set notch_x [expr {$die_w - $notch_w}]
set notch_y [expr {$die_h - $notch_h}]
puts "FLOORPLAN derived die [format %.3f $die_w] x [format %.3f $die_h] um"
puts "FLOORPLAN sketch needs [format %.1f $sketch_w] x [format %.1f $sketch_h] um of core"

# FROZEN OUTLINE
# The outline was frozen with the RTL at the size derived above from the
# frozen netlist. It no longer follows the netlist, and the floorplan check
# holds the utilization that a later netlist gives to its target.
set die_w 270.0
set die_h 135.0
set notch_w 67.5
set notch_h 45.09
set notch_x [expr {$die_w - $notch_w}]
set notch_y [expr {$die_h - $notch_h}]
puts "FLOORPLAN die [format %.3f $die_w] x [format %.3f $die_h] um, notch [format %.3f $notch_w] x [format %.3f $notch_h] um"

# OUTLINE
# The die is the 2:1 rectangle less its northeast notch, so no cell, wire or
# pin can use the notch.
set die_polygon [list 0 0 $die_w 0 $die_w $notch_y $notch_x $notch_y $notch_x $die_h 0 $die_h]
set lx $margin
set ly $margin
set ux [expr {$die_w - $margin}]
set uy [expr {$die_h - $margin}]
set cx [expr {$notch_x - $margin}]
set cy [expr {$notch_y - $margin}]
set core_polygon [list $lx $ly $ux $ly $ux $cy $cx $cy $cx $uy $lx $uy]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_layers

# Snap a coordinate in microns onto the placement grid of the macros, and
# round a width up onto it, so that abutting macros never overlap.
proc snap {value} { expr {round($value / 0.048) * 0.048} }
proc snap_up {value} { expr {ceil($value / 0.048 - 1e-6) * 0.048} }
proc snap_down {value} { expr {floor($value / 0.048 + 1e-6) * 0.048} }

# TAG SRAMS
# A face-to-face pair in the northwest of the intake strip, pins towards the
# intake logic between them.
set tags [dict get $macros fakeram7_256x32]
set middle_y [expr {$die_h / 2.0}]
set tag_y [snap_down [expr {$uy - $tag_h}]]
set index 0
foreach inst $tags {
  if {$index == 0} {
    set x [expr {$lx + $intake_strip}]
    set orient MY
  } else {
    set x [expr {$lx + $intake_strip + $tag_w + $pin_channel}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list [snap $x] $tag_y] -orientation $orient
  incr index
}

# STAGING SRAMS
# Engine groups 0 and 1 in the upper row, 2 and 3 in the lower. Each pair
# shares one pin channel: the west SRAM is mirrored (MY) so that its pins
# face east.
set staging [dict get $macros fakeregfile_128x64]

# The staging SRAMs' M4 pins are 24 nm squares at the pin edge, 24 nm from
# the ends of their M4 supply rails. Where an M5 track crosses a pin, the
# router drops a via on it whose M4 pad comes within 13 nm of a rail. Each
# pin edge is therefore put 4 nm inside an M5 track that runs just outside
# the SRAM, and the pins are reached on M4 from the channel.
set pin_edge_gap 0.004
proc m5_track_before {value} { expr {floor(($value - 0.012) / 0.048 + 1e-6) * 0.048 + 0.012} }
proc m5_track_after {value} { expr {ceil(($value - 0.012) / 0.048 - 1e-6) * 0.048 + 0.012} }
set mate_step [snap_up [expr {$stage_w + $pin_channel}]]
set pair_step [snap_up [expr {$mate_step + $stage_w}]]
set band_y [expr {$middle_y - 3.0}]
set upper_y [snap [expr {$band_y + $row_gap / 2.0}]]
set lower_y [snap [expr {$band_y - $row_gap / 2.0 - $stage_h}]]
set index 0
foreach inst $staging {
  set group [expr {$index / 4}]
  set bank [expr {$index % 4}]
  set slot [expr {($group % 2) * 2 + $bank / 2}]
  if {$group < 2} {
    set y $upper_y
    set x [expr {[snap [expr {$lx + $upper_x}]] + $slot * $pair_step}]
  } else {
    set y $lower_y
    set x [expr {[snap [expr {$lx + $lower_x}]] + $slot * $pair_step}]
  }
  if {$bank % 2 == 0} {
    set x [expr {[m5_track_after [expr {$x + $stage_w}]] - $pin_edge_gap - $stage_w}]
    set orient MY
  } else {
    set x [expr {[m5_track_before [expr {$x + $mate_step}]] + $pin_edge_gap}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  incr index
}
set staging_east [expr {$lx + $lower_x + $staging_w}]

# CONTEXT SRAMS
# A row along the south edge, flush with the core, under the scheduler and
# engines 2 and 3. Each has its pin channel to the west.
set contexts [dict get $macros fakeram_256x64]
set context_step [snap_up [expr {$context_w + $pin_halo}]]
set context_x0 [snap [expr {$ux - 4 * $context_step + $pin_halo}]]
set index 0
foreach inst $contexts {
  set x [expr {$context_x0 + $index * $context_step}]
  place_macro -macro_name [$inst getName] -location [list $x [snap_up $ly]] -orientation R0
  incr index
}
puts "FLOORPLAN staging east edge [format %.1f $staging_east] um, context row from [format %.1f $context_x0] um"

# MACRO HALOS
# Rows are cut around every macro. The placer keeps the pin side clear by
# the blockages below.
foreach inst [concat $tags $staging $contexts] {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {$x0 - $side_halo}]
    set x1 [expr {$x1 + $pin_halo}]
  } else {
    set x0 [expr {$x0 - $pin_halo}]
    set x1 [expr {$x1 + $side_halo}]
  }
  set x0 [expr {max($x0, $lx)}]
  set y0 [expr {max($y0 - $side_halo, $ly)}]
  set x1 [expr {min($x1, $ux)}]
  set y1 [expr {min($y1 + $side_halo, $uy)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# NOTCH CORNER
# The port mux and the output buffers gather at the notch's inner corner,
# where the gcells are cut by the notch. Cells there are held to half
# density, so that the corner keeps tracks for the wires that pass it.
set corner_room 8.0
create_blockage -region [list [expr {$cx - $corner_room}] [expr {$cy - $corner_room}] $cx $cy] -max_density 50

# LOWER ROW CHANNEL MOUTHS
# The wires of each lower pin channel leave it southwards to the engine
# logic and the intake's partial-word queues below the row. The mouth of
# engine 3's east channel held overflow or router violations in every run
# from route-0692-o to -r, so cells below every lower channel are held to
# half density as at the notch corner.
set mouth_depth 14.0
foreach inst $staging {
  if {[$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  if {[microns [$box yMin]] > $middle_y} continue
  set x0 [microns [$box xMax]]
  set x1 [expr {$x0 + $pin_channel}]
  set y1 [expr {[microns [$box yMin]] - $side_halo}]
  create_blockage -region [list $x0 [expr {$y1 - $mouth_depth}] $x1 $y1] -max_density 50
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $pin_halo -halo_width_y $side_halo

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/power.tcl

# STAGING PIN ACCESS
# The one M5 track just outside each staging SRAM's pin edge drew the
# router's vias onto the pins from above, where neighbouring pins' wires met
# end to end on that track and their cuts came close to the supply vias.
# That track is blocked along the pin edge, so the pins are reached on M4
# from the channel and rise to M5 on the tracks further out.
set m5_layer [[[ord::get_db] getTech] findLayer M5]
foreach inst $staging {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set track [expr {[microns [$box xMax]] + $pin_edge_gap}]
  } else {
    set track [expr {[microns [$box xMin]] - $pin_edge_gap}]
  }
  odb::dbObstruction_create $block $m5_layer [expr {round(($track - 0.012) * $dbu)}] [$box yMin] [expr {round(($track + 0.012) * $dbu)}] [$box yMax]
}
source $::env(FLOW_DIR)/scan_swap.tcl

save_stage floorplan
