set mode shift
set constraints [file dirname [file normalize [info script]]]

# Shift passes scan_clk through both controller muxes.
set_case_analysis 1 [get_ports test_mode]
# Shift selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both reset pins inactive in test modes, where they reach
# the logic directly through the synchronizers' test bypass.
set_case_analysis 1 [get_ports link_rst_n]
# The tester holds both reset pins inactive in test modes.
set_case_analysis 1 [get_ports fab_rst_n]

# CLOCKS
source $constraints/clocks.sdc
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
array set occ_source {link scan_clk fab scan_clk}
array set occ_setup {link 30 fab 30}
source $constraints/controllers.sdc

# INTERFACES
source $constraints/interfaces.sdc

# CROSSINGS
# Both trees carry scan_clk, but their latencies are not balanced against
# each other. No chain mixes domains and scan_en selects the scan input, so
# no shift path crosses. Functional paths between the domains keep the setup
# bound of functional mode.
set_max_delay 692 -ignore_clock_latency -from [get_clocks {link_clk link_occ}] -to [get_clocks {fab_clk fab_occ}]
# The setup bound of functional mode, from the fabric side.
set_max_delay 692 -ignore_clock_latency -from [get_clocks {fab_clk fab_occ}] -to [get_clocks {link_clk link_occ}]
# No chain mixes domains, so hold between the two unbalanced trees is not a shift path.
set_false_path -hold -from [get_clocks {link_clk link_occ}] -to [get_clocks {fab_clk fab_occ}]
# No chain mixes domains, so hold between the two unbalanced trees is not a shift path.
set_false_path -hold -from [get_clocks {fab_clk fab_occ}] -to [get_clocks {link_clk link_occ}]

# VARIATION
source $constraints/derates.sdc
