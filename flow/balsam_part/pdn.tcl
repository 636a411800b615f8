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

# CHANNEL STRAPS
# The regular M3 pairs stand every other M5 strap, and a pair inside an SRAM's
# halo is cut for the SRAM's height. A pin channel between two SRAMs then kept
# one pair or none, and its rails were fed from up to 11 um away. Each channel
# of up to 20 um therefore gets a pair under every M5 strap that clears both
# halos.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set sram_halo 1.0
set pair_width 0.282
set max_channel 20.0
set spans {}
foreach inst [$block getInsts] {
    if {[string match fakeram_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
set channel_offsets {}
foreach west $spans {
    foreach east $spans {
        lassign $west -> west_x1 west_y0 west_y1
        lassign $east east_x0 -> east_y0 east_y1
        if {$east_x0 <= $west_x1 || $east_x0 - $west_x1 > $max_channel || $east_y0 >= $west_y1 || $east_y1 <= $west_y0} {
            continue
        }
        set low [expr {$west_x1 + $sram_halo}]
        set high [expr {$east_x0 - $sram_halo - $pair_width}]
        for {set k [expr {int(ceil(($low - $core_x0 - 0.3) / 5.4))}]} {$core_x0 + 0.3 + $k * 5.4 <= $high} {incr k} {
            set offset [expr {0.3 + $k * 5.4 + 0.015}]
            set x [expr {$core_x0 + $offset - 0.045}]
            set clear 1
            foreach other $spans {
                lassign $other other_x0 other_x1 other_y0 other_y1
                if {$other_y0 < $west_y1 && $other_y1 > $west_y0 && \
                        $x < $other_x1 + $sram_halo && $x + $pair_width > $other_x0 - $sram_halo} {
                    set clear 0
                }
            }
            if {$clear && $k % 2 == 1 && $offset ni $channel_offsets} {
                lappend channel_offsets $offset
            }
        }
    }
}
foreach offset $channel_offsets {
    add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.102 -pitch 10.8 -offset $offset -number_of_straps 1
}
puts "channel strap pairs: [llength $channel_offsets] at offsets $channel_offsets"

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
