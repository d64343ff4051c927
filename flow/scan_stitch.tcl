source $::env(FLOW_DIR)/scan.tcl

set block [ord::get_db_block]
set flops [scan_domain_flops]
set chains [scan_chain_counts $flops]
set async_ports {link_rst_n fab_rst_n test_capture_link test_capture_fab}

# DOMAIN OF EACH FLOP
set domain_of {}
dict for {domain members} $flops {
  foreach inst $members {
    dict set domain_of [$inst getName] $domain
  }
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D is driven straight by the other domain or by an asynchronous
# pin.
proc first_stage {inst domain} {
  global domain_of async_ports
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $async_ports} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [[$iterm getInst] getName]
    if {[dict exists $domain_of $driver] && [dict get $domain_of $driver] ne $domain} { return 1 }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort instances by one coordinate of their centres.
proc sort_by {insts axis {order -increasing}} {
  set keyed [lmap inst $insts { list [lindex [centre $inst] $axis] [$inst getName] $inst }]
  lmap entry [lsort $order -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }
}

# CHAIN ORDER
# Each chain takes a stripe of its domain's flops from west to east, up its
# west half and down its east half, so that it starts and ends near its south pins.
set order {}
dict for {domain members} $flops {
  set count [dict get $chains $domain]
  set sorted [sort_by $members 0]
  set total [llength $sorted]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set from [expr {$stripe * $total / $count}]
    set to [expr {($stripe + 1) * $total / $count - 1}]
    set members_x [lrange $sorted $from $to]
    set half [expr {[llength $members_x] / 2}]
    set chain [concat [sort_by [lrange $members_x 0 [expr {$half - 1}]] 1] [sort_by [lrange $members_x $half end] 1 -decreasing]]
    # No chain may end on a synchronizer's first stage.
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $chain $index] $domain]} break
    }
    if {$index < 0} {
      error "scan chain $domain $stripe holds only synchronizer first stages"
    }
    if {$index != $last} {
      set tail [lindex $chain $index]
      set chain [concat [lreplace $chain $index $index] [list $tail]]
    }
    dict lappend order $domain $chain
  }
}

# SCAN PORTS BY POSITION
# Chain numbers follow the south-edge pins from west to east, fabric first.
proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc connect_output {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set first_chain 0
set stitched 0
foreach domain {fab link} {
  set numbers {}
  for {set chain $first_chain} {$chain < $first_chain + [dict get $chains $domain]} {incr chain} {
    lappend numbers [list [port_x "scan_in\[$chain\]"] $chain]
  }
  set numbers [lmap entry [lsort -integer -index 0 $numbers] { lindex $entry 1 }]
  foreach chain [dict get $order $domain] number $numbers {
    set previous [[$block findBTerm "scan_in\[$number\]"] getNet]
    set link_index 0
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [connect_output [$inst findITerm QN] "scan_chain_${number}_$link_index"]
      incr link_index
      incr stitched
    }

    # The RTL ties the scan output low through a port buffer, which now
    # takes the chain's last flop instead.
    set out_net [[$block findBTerm "scan_out\[$number\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [[$driver getMaster] getMTermCount] == 4 && [$driver findITerm A] ne "NULL"} {
      [$driver findITerm A] connect $previous
    } else {
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$number"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
    }
  }
  incr first_chain [dict get $chains $domain]
}

# TIE CELLS LEFT WITHOUT LOADS
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
global_connect

set lengths {}
dict for {domain chain_list} $order {
  lappend lengths $domain [lmap chain $chain_list { llength $chain }]
}
puts "SCAN stitched $stitched flops in [dict get $chains fab] fabric and [dict get $chains link] link chains"
puts "SCAN chain lengths $lengths"
