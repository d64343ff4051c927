source [file join [file dirname [info script]] netlist_edit.tcl]
# A2 selects scan_clk at the fab controller's clock mux.
tie_pin u_fab_ctl.u_clock_mux_cell A2 1'b0
write_case
