source /opt/signoff/sdc.tcl

# PORT GROUPS
set fc_inputs [get_ports {fc*_tx_ready fc*_tx_credit}]
set fc_outputs [get_ports {fc*_tx_data* fc*_tx_ctrl* fc*_tx_valid}]
set fabric_inputs [get_ports {fabric_in_valid fabric_in_kind* fabric_in_tag* fabric_in_beat* fabric_in_data* fabric_out_ready}]
set fabric_outputs [get_ports {fabric_in_ready fabric_out_valid fabric_out_data*}]
set async_inputs [get_ports {link_rst_n fab_rst_n test_capture_link test_capture_fab}]
set static_inputs [get_ports {scan_en test_mode}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $fc_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $fabric_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $async_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $static_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $scan_inputs
set_load 4 $fc_outputs
set_load 10 $fabric_outputs
set_load 4 $scan_outputs

# FC-1 TRANSMIT
# Port budgets count from the mean clock arrival at the registers, as the PCS
# and the fabric neighbour sit on the same chip-level tree.
set link_edge [at_mean_arrival link_occ]
set_input_delay {*}$link_edge -max 310 $fc_inputs
set_input_delay {*}$link_edge -min 0 $fc_inputs
set_output_delay {*}$link_edge -max 292 $fc_outputs
set_output_delay {*}$link_edge -min 0 $fc_outputs

# FABRIC LINK
set fab_edge [at_mean_arrival fab_occ]
set_input_delay {*}$fab_edge -max 500 $fabric_inputs
set_input_delay {*}$fab_edge -min 0 $fabric_inputs
set_output_delay {*}$fab_edge -max 500 $fabric_outputs
set_output_delay {*}$fab_edge -min 0 $fabric_outputs

# RESETS AND CAPTURE TRIGGERS
# These pins are asynchronous to both domains and enter through synchronizers,
# so each path is bounded to one link period and has no hold check.
set_max_delay 692 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# SCAN
if {$mode eq "shift"} {
  # Each scan port takes the clock of the chain that it feeds or ends, found
  # from the flop behind it. Ports of chains not yet stitched stay free.
  set scan_domain {}
  foreach domain {link fab} {
    foreach cell [all_registers -clock ${domain}_occ -cells] {
      dict set scan_domain [get_full_name $cell] $domain
    }
  }
  foreach port [concat $scan_inputs $scan_outputs] {
    if {[get_property $port direction] eq "input"} {
      set flops [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set flops [get_fanin -to $port -startpoints_only -only_cells]
    }
    set domains [lsort -unique [lmap cell $flops { expr {[dict exists $scan_domain [get_full_name $cell]] ? [dict get $scan_domain [get_full_name $cell]] : [continue]} }]]
    if {[llength $domains] != 1} continue
    set edge [expr {$domains eq "link" ? $link_edge : $fab_edge}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay {*}$edge -max 4000 $port
      set_input_delay {*}$edge -min 0 $port
    } else {
      set_output_delay {*}$edge -max 4000 $port
      set_output_delay {*}$edge -min 0 $port
    }
  }
} else {
  # Scan ports are idle outside shift and asynchronous to the functional clocks.
  set_max_delay 692 -ignore_clock_latency -from $scan_inputs
  set_false_path -hold -from $scan_inputs
  # Scan ports are idle outside shift and asynchronous to the functional clocks.
  set_max_delay 692 -ignore_clock_latency -to $scan_outputs
  set_false_path -hold -to $scan_outputs
}
