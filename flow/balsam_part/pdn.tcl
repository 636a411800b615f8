# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# M1 and M2 rails, M3 and M5 straps. M3 and M5 both run north, so every other
# M5 strap has an M3 strap right under it. The M5 straps are the partition's
# supply pins, which the top joins from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.102 -pitch 10.8 -offset 0.315
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
# Joined along their whole overlap, the two straps would get one tall via with an
# M4 plate that no horizontal wire can cross, so the stack is cut into single
# vias every 2.16 um (45 M4 tracks).
add_pdn_connect -grid core -layers {M3 M5} -split_cuts {M4 2.16}

# SRAM GRID
# The SRAMs bring their supply on M4 stripes, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
