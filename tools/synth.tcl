set top       $env(DESIGN_TOP)
set sources   $env(DESIGN_FILES)
set includes  $env(DESIGN_INC)
set out       $env(SYNTH_DIR)
set platform  $env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM

set_thread_count $env(THREADS)

# LIBRARIES
# LVT first: it sets the units and gives flops and clock buffers. SLVT is the
# fast flavour, priced up so that it goes only where LVT misses the clock.
set flavours {LVT SLVT}
foreach flavour $flavours {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
}
foreach macro $env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# BARRED CELLS
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops come in at layout, and
# clock gates only where the RTL's wrapper places one.
set_dont_use {*DFFHQx4* *DFFLQx4* *SDF* *ICG* *DHLx* *DLLx* *xp33*}

# REGISTERS
# Registers pair by name with the RTL, none is dropped for being constant or
# equal to another, and none stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# WIRES AND CLOCK TREE
# Port budgets count from the mean clock arrival at the registers, so the
# tree's depth neither delays inputs nor shortens outputs (latency 0).
source $platform/setRC.tcl
set_layout_estimate -figures {leak_price 0.2 latency 0}

# DESIGN
set parameters {}
foreach {name value} $env(DESIGN_PARAMETERS) {
  lappend parameters -parameter $name=$value
}
set include_options {}
foreach folder $includes {
  lappend include_options -include $folder
}
read_rtl -top $top {*}$parameters {*}$include_options {*}$sources
link_design

# Clock gates of the wrapper stay, also those that the RTL holds open.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "SYNTH keeps [llength $clock_gates] clock gates"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -effort medium -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
