# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 straps serve the spine cells. M6 and M7 cross the whole die and
# reach the partitions' M5 supply pins, and M8 and M9 form the mesh above. The
# grid leaves M5 wherever a partition is.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# Each partition draws its current through the M6 straps that cross its M5
# supply pins and on to M7. At 10.8 um (M6) and 21.6 um (M7) the current ran up
# to 10.8 um along M6 to reach an M7 strap, 10 to 20 mV of the top's drop: both
# now stand twice as dense.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.16 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 4.0
# M8 and M9 spread each bump's current. At a 21.6 um pitch the north and south
# ends of the spine, up to 52 um past the last row of a rail's bumps, dropped
# 2.97% against the top's 2.0%; the straps now stand twice as dense.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 8.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cuts between M6 and M7 and between M8 and M9 are spread past pdngen's
# default, which breaks the kit's via spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The M6 straps of the top grid land on the partitions' M5 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells balsam_part -orient {R0 MY}
add_pdn_connect -grid partitions -layers {M5 M6}
