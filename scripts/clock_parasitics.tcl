set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(CLOCK_DEF)

set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { incr wired }
}
if {$wired == 0} { error "the DEF holds no routed wires" }

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CLOCK_SPEF)
puts "CLOCK extracted $wired routed nets"
