source $::env(CASE_DIR)/read_case.tcl
# Chain 0 is a fabric chain and chain 31 a link chain.
set head_net [[$block findBTerm "scan_in\[0\]"] getNet]
set link_net [[$block findBTerm "scan_in\[31\]"] getNet]
set fab_first ""
set link_first ""
foreach iterm [$head_net getITerms] { if {[[$iterm getMTerm] getName] eq "SI"} { set fab_first $iterm } }
foreach iterm [$link_net getITerms] { if {[[$iterm getMTerm] getName] eq "SI"} { set link_first $iterm } }
set link_flop [$link_first getInst]
set link_next_net [[$link_flop findITerm QN] getNet]
$link_first connect $head_net
$fab_first connect $link_next_net
write_def $::env(CASE_OUT)
