# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M9 straps are the supply pins. The HBA feeds them where its top supply lines cross them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east to west and M7 carries signals, so the M5 straps
# take the mesh down. Stacked V6 and V7 cuts need 78 nm pitch for the via
# spacing rule. A stack over the whole 1.6 um M8 strap leaves M6 pads taller
# than the 640 nm that the rules allow. Eight rows of cuts make a 600 nm pad,
# and six rows raised the static drop on VDD over 3%.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
# V8 cuts need 114 nm pitch to keep the via spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# STAGING SRAMS
# The staging band draws about twice the block's mean current density, so
# its SRAMs get M5 straps at 2.16 um over their M4 supply pins. These straps
# carry each SRAM's current to the M8 crossings. At 120 nm they left the
# lower staging SRAMs worst on VDD (20.7 mV in the sign-off on route-0692-s).
# At 216 nm the floorplan estimate (make ir) falls from 11.9 to 7.7 mV on VDD
# and from 13.5 to 7.9 mV on VSS, a 312 nm strap gains nothing more on VDD,
# and more straps at 1.08 um gain less. The sign-off on route-0692-v gave
# 14.1 mV on VDD, still at the lower staging SRAMs.
# The core grid stops 0.5 um short of each staging SRAM's north edge, so
# that its M5 straps reach down into the gap between the two rows and feed
# the cells there from below. On VSS, whose worst point was a clock buffer
# in that gap, the sign-off's drop fell from 2.88 to 1.81% (route-0692-ab
# and -ac).
define_pdn_grid -name staging -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {2.0 2.0 2.0 0.5}
add_pdn_stripe -grid staging -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.3
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}
# Stacked V6 and V7 cuts need 78 nm pitch for the via spacing rule, and
# eight rows keep the M6 pads within 640 nm.
add_pdn_connect -grid staging -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# OTHER SRAMS
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
