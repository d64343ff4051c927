set mode func
set constraints [file dirname [file normalize [info script]]]

# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
source $constraints/clocks.sdc
array set occ_source {link link_clk fab fab_clk}
array set occ_setup {link 20 fab 30}
source $constraints/controllers.sdc

# INTERFACES
source $constraints/interfaces.sdc

# CROSSINGS
# link_clk and fab_clk are asynchronous, and data crosses only through the
# staging SRAMs and Gray-coded pointers behind synchronizers. Each crossing is
# bounded to one link period so that a pointer's bits arrive together.
set_max_delay 692 -ignore_clock_latency -from [get_clocks {link_clk link_occ}] -to [get_clocks {fab_clk fab_occ}]
# The same bound from the fabric side, for pointers, FIFO words and resets.
set_max_delay 692 -ignore_clock_latency -from [get_clocks {fab_clk fab_occ}] -to [get_clocks {link_clk link_occ}]
# Asynchronous clocks have no hold relation. The synchronizers take the crossing.
set_false_path -hold -from [get_clocks {link_clk link_occ}] -to [get_clocks {fab_clk fab_occ}]
# Asynchronous clocks have no hold relation. The synchronizers take the crossing.
set_false_path -hold -from [get_clocks {fab_clk fab_occ}] -to [get_clocks {link_clk link_occ}]

# VARIATION
source $constraints/derates.sdc
