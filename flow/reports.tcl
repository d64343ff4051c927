source $::env(FLOW_DIR)/view_setup.tcl

set mode $::env(VIEW_MODE)
set reports $::env(REPORTS_DIR)
read_spef $handoff/spef/fctx_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc

file mkdir $reports
set name ${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 > $reports/${name}_hold.rpt

# SUMMARY LINES
proc ps {value} { format %.1f $value }
set summary [open $reports/$name.summary w]
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $kind path in $name"
  }
  puts $summary "TIMING $mode $corner $kind worst [ps [get_property $path slack]]"
  puts $summary "TIMING $mode $corner $kind tns [ps [sta::total_negative_slack_cmd $delay]]"
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set path [lindex [find_timing_paths -path_group $clock_name -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} continue
    puts $summary "TIMING $mode $corner $kind clock $clock_name [ps [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
}
close $summary
puts "REPORTS wrote $reports/$name setup, hold and summary"
