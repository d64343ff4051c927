source [file join [file dirname [info script]] netlist_edit.tcl]
tie_pin u_link_ctl.u_pulse_gate.gen_slvt.u_cell ENA 1'b1
write_case
