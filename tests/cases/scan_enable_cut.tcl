# Bad scan: one scan flop in the middle of the netlist has its scan enable
# tied low, so it takes its functional input in shift and breaks its chain.
# The chain table still lists the chain whole, and the shift bench must fail.
source [file join [file dirname [info script]] netlist_edit.tcl]
set flop [nth_instance {SDFHx[0-9]_ASAP7_75t_S?L} 8000]
puts "scan enable of $flop tied low"
tie_pin $flop SE 1'b0
write_case
