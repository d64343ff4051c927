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
# block, and the weakest cells crowd the pins. HB4xp67 carries its A pin's
# lower arm at 81 to 99 nm, 18 nm higher than HB1 to HB3 do, and four of the
# five M1 corner-spacing markers of route-0692-s sat on that arm's corner, so
# hold repair takes the HB1 to HB3 buffers and chains them for more delay.
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* *DHLx* *DLLx* *xp33* *ICGx*DC* *HB4xp67*}

# FAST CORNER
# The clock tree, routing and ECO stages time every mode at both corners.
# The fast corner is read beside the slow one, and the SRAM views, which are
# typical only, serve both.
proc read_fast_corner {} {
  global lib_dir macro_masters corner_libs
  set corner_libs(slow) {}
  set corner_libs(fast) {}
  foreach flavour {LVT SLVT} {
    foreach {corner tag} {slow SS fast FF} {
      lappend corner_libs($corner) $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
      foreach group {AO OA SIMPLE} {
        lappend corner_libs($corner) $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
      }
      lappend corner_libs($corner) $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    }
  }
  foreach path $corner_libs(fast) {
    read_liberty $path
  }
  foreach master $macro_masters {
    lappend corner_libs(slow) $lib_dir/$master.lib
    lappend corner_libs(fast) $lib_dir/$master.lib
  }
}

# MODES AND SCENES AFTER THE TREE
# Every mode at both corners, with port budgets counted from the built tree.
proc read_scenes {} {
  global platform corner_libs
  set constraints [file dirname $::env(SDC_FILE)]
  set ::clock_tree_built 1
  foreach mode {func shift capture} {
    read_sdc -mode $mode $constraints/$mode.sdc
  }
  foreach mode {func shift capture} {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
  }
  set_mode func
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# WORST SLACK OF EVERY SCENE
proc report_scenes {prefix stage} {
  foreach scene {func_slow func_fast shift_slow shift_fast capture_slow capture_fast} {
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack] 0]
      puts "$prefix $stage $scene $kind worst slack [format %.1f [expr {[$path slack] * 1e12}]] ps"
      foreach clock {link_occ fab_occ} {
        set path [lindex [find_timing_paths -scenes $scene -path_group $clock -path_delay $delay -sort_by_slack] 0]
        puts "$prefix $stage $scene $kind $clock worst slack [format %.1f [expr {[$path slack] * 1e12}]] ps"
      }
    }
  }
  report_tns
}

# ROUTING LAYERS
# Clock nets are estimated and routed on M5 and above, the same in every
# stage.
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M5-M7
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
