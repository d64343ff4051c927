source [file join [file dirname [info script]] netlist_edit.tcl]
# Without the latch, the enable, which changes just after a rising edge, cuts the first pulse and leaves a runt after the last.
replace_cell u_link_ctl.u_pulse_gate.gen_slvt.u_cell AND2x2_ASAP7_75t_SL {A ENA B CLK Y GCLK}
write_case
