source $::env(CASE_DIR)/read_case.tcl
set inst [lindex [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [$inst getName] : [continue]} }]] 0]
set macro [$block findInst $inst]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setPlacementStatus FIRM
write_def $::env(CASE_OUT)
