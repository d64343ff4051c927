file mkdir $::env(CASE_OUT)
foreach file [glob $::env(CASE_SOURCE)/*.sdc] {
  file copy -force $file $::env(CASE_OUT)
}
set handle [open [file join $::env(CASE_OUT) func.sdc] a]
puts $handle "set_max_transition -clock_path 5 \[get_clocks {link_occ fab_occ}\]"
close $handle
