# Bad controller: the link pulse gate is held open, so capture passes every
# link_clk pulse. The pulse bench must fail on the link capture windows.
source [file join [file dirname [info script]] netlist_edit.tcl]
tie_pin u_link_ctl.u_pulse_gate.gen_slvt.u_cell ENA 1'b1
write_case
