# Power grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 supply straps

source $::env(FLOW_DIR)/common.tcl
read_db $::env(BUILD_DIR)/floorplan/belluno_cfr.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west, so the M8 straps drop onto the M5 straps.
# Both stacks take wider cut pitches than pdngen's own, whose V6 and V8
# arrays break the deck's spacing rules.
# Every M5 to M8 stack is cut to 8 rows. Its M6 piece runs north-south on an
# east-west layer, which the deck allows up to 0.64 um (M6.W.2). At 8 rows it
# is 0.6 um tall, and the V6 and V7 arrays match, so M7 encloses every V7 cut.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The SRAMs carry VDD and VSS as M4 bars across their full width, which the
# M5 straps over each macro pick up and take straight up to M8.
# The grid's halo is 1 um, inside the 2 um placement halo, so that the core
# straps still reach the last rail beside each macro. With 2 um they stop
# short of it, and at the 5.4 um strap pitch that rail gets no via.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
