# Libraries, rules and settings that every stage reads first.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(FLOW_BUILD)
set top fctx
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}
set flavours {L SL}

# SLOW CORNER LIBRARIES
foreach flavour {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# LAYOUT VIEWS
# Only the floorplan stage reads LEF: later stages take it from their database.
proc read_layout_views {} {
  global platform flavours macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# CELLS KEPT OUT OF REPAIR
# DFFHQx4 has no scan twin, latches and set-reset flops have no place in this
# block, and the weakest cells crowd the pins.
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* *DHLx* *DLLx* *xp33* *ICGx*DC*}

# SIGNAL LAYERS
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# TIMING SETTINGS
proc read_constraints {} {
  global platform
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# STAGE RESULTS
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog $build/$name.v
}
