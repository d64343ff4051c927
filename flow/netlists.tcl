set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_DIR)

read_db $build/final.odb
set block [ord::get_db_block]

# PHYSICAL MASTERS
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    dict incr physical $master
  }
}
dict for {master count} $physical {
  puts "NETLIST physical $master $count"
}

file mkdir $handoff/netlist
write_verilog $handoff/netlist/fctx_physical.v
write_verilog -remove_cells [dict keys $physical] $handoff/netlist/fctx.v
