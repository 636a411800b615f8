read_db $::env(DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# PARTITION
set partition [$db findMaster balsam_part]
if {$partition eq "NULL"} {
    utl::error FLW 101 "no balsam_part master: the partition abstract was not read"
}
set part_width [microns [$partition getWidth]]
set part_height [microns [$partition getHeight]]

# TOP CELLS
# Flip-flops are counted at the area of the scan flip-flop that replaces them
# after the floorplan.
set cell_area 0.0
set flop_count 0
set partitions 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr partitions
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([LRS]+)$} [$master getName] -> drive vt]} {
        set scan [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
        if {$scan ne "NULL"} {
            set master $scan
        }
        incr flop_count
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {$partitions != 4} {
    utl::error FLW 102 "expected four partitions, found $partitions"
}

# GEOMETRY
# Partition corners sit on a 2.16 um grid, which is whole rows (0.27 um) and
# whole M4 tracks (0.048 um), so that the partition pins land on the top's
# tracks. The east pair starts on a multiple of 0.432 um (sites and M5 tracks).
set margin $::env(CORE_MARGIN_UM)
set core_x0 $margin
set core_y0 $margin
set channel_y0 [expr {$core_y0 + $part_height}]
set channel_y1 [snap_up [expr {$channel_y0 + $::env(PARTITION_CHANNEL)}] 2.16]
if {$channel_y1 - $channel_y0 > 10.0} {
    set channel_y1 [expr {$channel_y1 - 2.16}]
}
if {$channel_y1 - $channel_y0 > 10.0 || $channel_y1 - $channel_y0 < 2.16} {
    utl::error FLW 103 [format "channel of %.2f um is outside 2.16 to 10 um" [expr {$channel_y1 - $channel_y0}]]
}
set core_height [expr {$channel_y1 + $part_height - $core_y0}]

set utilization [expr {$::env(SPINE_UTILIZATION) / 100.0}]
set spine_x0 [expr {$core_x0 + $part_width}]
set spine_x1 [snap_up [expr {$spine_x0 + $cell_area / $utilization / $core_height}] 0.432]
set spine_width [expr {$spine_x1 - $spine_x0}]

set core_x1 [expr {$spine_x1 + $part_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]

puts [format "top cells %.0f um2 with %d scan flip-flops, partitions %.2f x %.2f um" \
    $cell_area $flop_count $part_width $part_height]
puts [format "spine %.3f um wide at %.0f%%, channel %.2f um, die %.3f x %.3f um" \
    $spine_width [expr {100.0 * $utilization}] [expr {$channel_y1 - $channel_y0}] $die_x1 $die_y1]

set out [open $::env(OUTLINE_MK) w]
puts $out [format "DIE_AREA   = 0 0 %.3f %.3f" $die_x1 $die_y1]
puts $out [format "CORE_AREA  = %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $out [format "SPINE_X0   = %.3f" $spine_x0]
puts $out [format "SPINE_X1   = %.3f" $spine_x1]
puts $out [format "CHANNEL_Y0 = %.3f" $channel_y0]
puts $out [format "CHANNEL_Y1 = %.3f" $channel_y1]
close $out
