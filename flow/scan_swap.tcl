source $::env(FLOW_DIR)/scan.tcl

set scan_en_net [$block findNet scan_en]
set swapped 0
# The controllers' trigger flops run on the parent clocks, so they stay plain.
dict for {domain flops} [scan_domain_flops] {
  foreach inst $flops {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} $name -> drive flavour]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]

    # The scan flop has two pins more, so it takes the flop's place under the
    # same name and on the same nets.
    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    # SI stays open until the stitch after the first placement.
    [$scan_flop findITerm SE] connect $scan_en_net
    incr swapped
  }
}
global_connect
puts "SCAN swapped $swapped flops"
