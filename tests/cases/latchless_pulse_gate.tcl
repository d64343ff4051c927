# Bad controller: the link pulse gate is a plain AND gate without the
# enable latch, so the enable, which changes just after a rising edge, cuts
# the window's first pulse and leaves a runt after its last. The pulse bench
# must fail on the pulse widths.
source [file join [file dirname [info script]] netlist_edit.tcl]
replace_cell u_link_ctl.u_pulse_gate.gen_slvt.u_cell AND2x2_ASAP7_75t_SL {A ENA B CLK Y GCLK}
write_case
