source $::env(FLOW_DIR)/setup.tcl

read_db $build/eco.odb
save_stage final

# GDS MERGE
# KLayout merges the DEF with the standard cells' GDS of both flavours. The
# fake SRAMs have no layout, so only their cells may stay empty.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour $flavours {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lefs $platform/lef/$master.lef
}
set cells {}
foreach flavour $flavours {
  lappend cells $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set merge [list klayout -zz \
  -rd def=$build/final.def -rd gds=$build/fctx.gds -rd top=$top \
  -rd tech=$platform/KLayout/asap7.lyt -rd lefs=[join $lefs] \
  -rd cells=[join $cells] -rd empty=fake.* \
  -r $::env(FLOW_DIR)/gds_merge.py]
puts [exec {*}$merge 2>@1]
