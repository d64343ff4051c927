set scan_chain_total 32

proc scan_domain_flops {} {
  set block [ord::get_db_block]
  set found {}
  foreach domain {fab link} {
    set flops {}
    foreach cell [all_registers -clock ${domain}_occ -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} continue
      if {[string match {*DFFHQN*} [[$inst getMaster] getName]] || [string match {*SDFH*} [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    dict set found $domain $flops
  }
  return $found
}

# Chains 0 up to the fabric count belong to fab_occ, the rest to link_occ.
proc scan_chain_counts {flops} {
  global scan_chain_total
  set fab [llength [dict get $flops fab]]
  set link [llength [dict get $flops link]]
  set fab_chains [expr {max(1, min($scan_chain_total - 1, round($scan_chain_total * double($fab) / ($fab + $link))))}]
  return [dict create fab $fab_chains link [expr {$scan_chain_total - $fab_chains}]]
}
