# Bad controller: the fab clock mux never selects scan_clk, so shift gives
# the fab tree no pulse. The pulse bench must fail on the fab shift windows.
source [file join [file dirname [info script]] netlist_edit.tcl]
tie_pin u_fab_ctl.u_clock_mux_cell A2 1'b0
write_case
