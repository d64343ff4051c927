# Bad clock tree: one leaf buffer of the link tree becomes the kit's weakest
# delay cell, on the same nets, so its registers see the clock late. The
# clock figures must fail on link_occ skew.
source $::env(CASE_DIR)/read_case.tcl
set root [[[$block findInst u_link_ctl.u_clock_mux_cell] findITerm Y] getNet]

# Down the tree by the first buffer on each net to the buffer that drives
# a register.
set net $root
set leaf ""
for {set depth 0} {$depth < 32 && $leaf eq ""} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$next eq "" && [regexp {^BUF} [[$inst getMaster] getName]]} { set next $inst }
  }
  if {$next eq ""} break
  set net [[$next findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { set leaf $next }
  }
}
if {$leaf eq ""} { error "no leaf buffer found below the link controller" }
puts "[$leaf getName] becomes HB1xp67_ASAP7_75t_L"
$leaf swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
write_def $::env(CASE_OUT)
