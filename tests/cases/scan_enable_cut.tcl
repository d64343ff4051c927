source [file join [file dirname [info script]] netlist_edit.tcl]
set flop [nth_instance {SDFHx[0-9]_ASAP7_75t_S?L} 8000]
puts "scan enable of $flop tied low"
# The chain table still reads the chain whole, so only the shift bench can find the break.
tie_pin $flop SE 1'b0
write_case
