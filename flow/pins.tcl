source $::env(FLOW_DIR)/scan.tcl

set pin_depth 0.2

# The router keeps the notch as an obstruction, and a pin that touches it
# breaks the end-of-line spacing there. The FC-1 pins stand this far inside
# the notch's edges.
set notch_inset 0.1
set m4_pitch 0.048
set m5_pitch 0.048
set m4_offset 0.012
set m5_offset 0.012

# The gcells at the notch's inner corner lose most of their tracks to the
# notch. With pins down to 0.5 um from the corner, the wires to the last
# pins of both edges crossed there and overflowed M3 by one to four tracks.
# Both pin rows therefore end this far from the corner, which still keeps
# link_clk and link_rst_n within 3 um of it.
set corner_gap 2.5

# FC-1 PORT ORDER
# Along each notch edge the ports follow the SerDes block's lanes, and the
# pins of one port stay together.
proc fc_port_pins {port} {
  set names {}
  foreach suffix {tx_valid tx_ready tx_credit} {
    lappend names ${port}_$suffix
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "${port}_tx_ctrl\[$bit\]"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "${port}_tx_data\[$bit\]"
  }
  return $names
}

# NOTCH WEST EDGE
# fc0 then fc1 from north to south on M4, link_clk last, at the corner.
set west_pins [concat [fc_port_pins fc0] [fc_port_pins fc1] link_clk]
set top_track [expr {floor(($die_h - 0.5 - $m4_offset) / $m4_pitch)}]
set bottom_track [expr {ceil(($notch_y + $corner_gap - $m4_offset) / $m4_pitch)}]
set step [expr {floor(($top_track - $bottom_track) / ([llength $west_pins] - 1))}]
set track [expr {$bottom_track + ([llength $west_pins] - 1) * $step}]
foreach name $west_pins {
  set y [expr {$m4_offset + $track * $m4_pitch}]
  place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x - $notch_inset - $pin_depth / 2}] $y] -pin_size [list $pin_depth 0.024]
  set track [expr {$track - $step}]
}

# NOTCH SOUTH EDGE
# link_rst_n first, at the corner, then fc2 and fc3 from west to east on M5.
set south_pins [concat link_rst_n [fc_port_pins fc2] [fc_port_pins fc3]]
set first_track [expr {ceil(($notch_x + $corner_gap - $m5_offset) / $m5_pitch)}]
set last_track [expr {floor(($die_w - 0.5 - $m5_offset) / $m5_pitch)}]
set step [expr {floor(($last_track - $first_track) / ([llength $south_pins] - 1))}]
set track $first_track
foreach name $south_pins {
  set x [expr {$m5_offset + $track * $m5_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$notch_y - $notch_inset - $pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
  set track [expr {$track + $step}]
}

# FABRIC ON THE WEST EDGE
set fabric_pins [get_ports {fabric_* fab_clk fab_rst_n}]
set_io_pin_constraint -pin_names $fabric_pins -region left:*

# TEST ON THE SOUTH EDGE
# The fabric chains' scan pins take the west half, the link chains' the east
# half, and the test controls stand between them.
set chains [scan_chain_counts [scan_domain_flops]]
set fab_chains [dict get $chains fab]
set fab_scan {}
set link_scan {}
for {set chain 0} {$chain < $scan_chain_total} {incr chain} {
  if {$chain < $fab_chains} {
    lappend fab_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend link_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set half [expr {$die_w / 2.0}]
set_io_pin_constraint -pin_names [get_ports [concat $fab_scan test_capture_fab]] -region bottom:0-[expr {$half - 5}]
set_io_pin_constraint -pin_names [get_ports {scan_clk scan_en test_mode}] -region bottom:[expr {$half - 5}]-[expr {$half + 5}]
set_io_pin_constraint -pin_names [get_ports [concat $link_scan test_capture_link]] -region bottom:[expr {$half + 5}]-[expr {$die_w - 1}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
puts "PINS fabric chains $fab_chains, link chains [dict get $chains link]"
