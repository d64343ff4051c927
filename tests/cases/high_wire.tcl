source $::env(CASE_DIR)/read_case.tcl
set layer [[[ord::get_db] getTech] findLayer M8]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} break
}
lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
set encoder [odb::dbWireEncoder]
$encoder begin [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
puts "CASE [$net getName] now wired on M8"
write_def $::env(CASE_OUT)
