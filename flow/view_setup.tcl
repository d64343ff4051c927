set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_DIR)
set top fctx
set corner $::env(VIEW_CORNER)
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}

# CORNER LIBRARIES
# One corner a session: with two loaded, a written view takes the slow
# corner's delays on generated clocks.
if {$corner ni {SS FF TT}} {
  error "unknown corner $corner"
}
foreach flavour {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
}
# The SRAM views are typical only and serve every corner.
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

read_db $build/final.odb
