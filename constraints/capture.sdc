set mode capture
set constraints [file dirname [file normalize [info script]]]

# Capture runs the functional clocks through the controllers' pulse gates.
set_case_analysis 1 [get_ports test_mode]
# The chains are not shifting, so every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The tester holds both reset pins inactive in test modes, where they reach
# the logic directly through the synchronizers' test bypass.
set_case_analysis 1 [get_ports link_rst_n]
# The tester holds both reset pins inactive in test modes.
set_case_analysis 1 [get_ports fab_rst_n]

# CLOCKS
source $constraints/clocks.sdc
array set occ_source {link link_clk fab fab_clk}
array set occ_setup {link 20 fab 30}
source $constraints/controllers.sdc

# INTERFACES
source $constraints/interfaces.sdc

# CROSSINGS
# The two controllers pulse in separate windows, so no capture launches in
# one domain and captures in the other. The bound of functional mode stays.
set_max_delay 692 -ignore_clock_latency -from [get_clocks {link_clk link_occ}] -to [get_clocks {fab_clk fab_occ}]
# The domains pulse in separate windows. The bound of functional mode stays.
set_max_delay 692 -ignore_clock_latency -from [get_clocks {fab_clk fab_occ}] -to [get_clocks {link_clk link_occ}]
# The domains pulse in separate windows, so no hold relation exists between them.
set_false_path -hold -from [get_clocks {link_clk link_occ}] -to [get_clocks {fab_clk fab_occ}]
# The domains pulse in separate windows, so no hold relation exists between them.
set_false_path -hold -from [get_clocks {fab_clk fab_occ}] -to [get_clocks {link_clk link_occ}]

# VARIATION
source $constraints/derates.sdc
