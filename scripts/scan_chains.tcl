set platform $::env(PLATFORM_DIR)
set chain_total 32

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$master.lef
}
read_verilog $::env(SCAN_NETLIST)
link_design fctx
set block [ord::get_db_block]

# Next scan flop or scan_out after one net, through buffers and inverters.
# Returns a list of {kind object inversions}.
proc chain_targets {net parity chain} {
  set found {}
  set queue [list [list $net $parity]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found [list port $bterm $parity] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master]} {
        if {$pin eq "SI"} { lappend found [list flop $inst $parity] }
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $parity] }
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] [expr {1 - $parity}]] }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

set table {}
set failures 0
set chained 0
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    puts "SCAN chain $chain: no scan_in pin or net"
    incr failures
    continue
  }
  set net [$in_term getNet]
  set parity 0
  set length 0
  set visited {}
  set complete 0
  while {1} {
    set targets [chain_targets $net $parity $chain]
    if {[llength $targets] != 1} {
      puts "SCAN chain $chain: [llength $targets] next stages after $length flops"
      break
    }
    lassign [lindex $targets 0] kind object parity
    if {$kind eq "port"} {
      set complete 1
      break
    }
    if {[dict exists $visited [$object getName]]} {
      puts "SCAN chain $chain: loops at [$object getName]"
      break
    }
    dict set visited [$object getName] 1
    incr length
    # The scan flop's only output is QN, the inverse of the bit it took.
    set parity [expr {1 - $parity}]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts "SCAN chain $chain: [$object getName] drives nothing"
      break
    }
  }
  if {!$complete} {
    incr failures
    continue
  }
  incr chained $length
  lappend table "$chain $length $parity"
}

puts "SCAN $chained of $scan_flops scan flops in [llength $table] complete chains"
if {$chained != $scan_flops} {
  puts "SCAN [expr {$scan_flops - $chained}] scan flops are in no complete chain"
  incr failures
}
# Each line holds a chain's number, its length in flops and 1 where scan_out carries the inverse of scan_in.
set handle [open $::env(SCAN_TABLE) w]
puts $handle [join $table "\n"]
close $handle
puts "SCAN table finished with $failures failures"
exit [expr {$failures > 0}]
