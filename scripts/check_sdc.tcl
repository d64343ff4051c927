source $::env(FLOW_DIR)/view_setup.tcl

set mode $::env(CHECK_MODE)
set path $::env(CHECK_SDC)
read_spef $handoff/spef/fctx_$corner.spef
if {[catch {read_sdc $path} message]} {
  puts "VIEWS sdc read $mode $corner FAIL  $message"
  exit 1
}
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set slack [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
puts "VIEWS sdc read $mode $corner PASS  worst setup slack $slack ps"
