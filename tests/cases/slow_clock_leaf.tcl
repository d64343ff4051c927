source $::env(CASE_DIR)/read_case.tcl
set root [[[$block findInst u_link_ctl.u_clock_mux_cell] findITerm Y] getNet]

# Down the tree, buffer by buffer and breadth first, to the first buffer
# that drives a register.
set queue [list $root]
set leaf ""
for {set step 0} {$step < 2000 && [llength $queue] && $leaf eq ""} {incr step} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    foreach load [$out getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { set leaf $inst }
    }
    if {$leaf ne ""} break
    lappend queue $out
  }
}
if {$leaf eq ""} { error "no leaf buffer found below the link controller" }
puts "[$leaf getName] becomes HB1xp67_ASAP7_75t_L"
$leaf swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
write_def $::env(CASE_OUT)
