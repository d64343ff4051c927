# CONTROLLER MUX CELLS
set link_occ_mux [get_cells u_link_ctl.u_clock_mux_cell]
set fab_occ_mux [get_cells u_fab_ctl.u_clock_mux_cell]

# LINK DOMAIN
# Generated at the mux output, so that the link tree and its latency start at the controller.
# The mode file sets occ_source (the clock that the mux passes) and occ_setup before this file is read.
create_generated_clock -name link_occ -source [get_ports $occ_source(link)] -divide_by 1 [get_pins -of_objects $link_occ_mux -filter "direction == output"]
set_clock_uncertainty -setup $occ_setup(link) [get_clocks link_occ]
set_clock_uncertainty -hold 8 [get_clocks link_occ]

# FABRIC DOMAIN
# Generated at the mux output, so that the fabric tree and its latency start at the controller.
create_generated_clock -name fab_occ -source [get_ports $occ_source(fab)] -divide_by 1 [get_pins -of_objects $fab_occ_mux -filter "direction == output"]
set_clock_uncertainty -setup $occ_setup(fab) [get_clocks fab_occ]
set_clock_uncertainty -hold 8 [get_clocks fab_occ]
