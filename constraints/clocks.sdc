# LINK CLOCK
# Times are in ps and capacitances in fF, the units of the cell libraries.
create_clock -name link_clk -period 692 [get_ports link_clk]
set_clock_uncertainty -setup 20 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# FABRIC CLOCK
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# CLOCK PORT DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {link_clk fab_clk scan_clk}]
