# Bad controller: the link pulse gate is a plain AND gate without the
# enable latch, so the gate closes at the rising edge that ends the window
# and leaves a cut pulse. The pulse bench must fail on the pulse widths.
source [file join [file dirname [info script]] netlist_edit.tcl]
replace_cell u_link_ctl.u_pulse_gate.gen_slvt.u_cell AND2x2_ASAP7_75t_SL {A ENA B CLK Y GCLK}
write_case
