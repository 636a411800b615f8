# SRAM placement from the data flow. The circular-buffer SRAMs form a north row
# (banks 0 and 1) and a south row (banks 2 and 3) of three face-to-face pairs,
# one pair for each third of a column, with the central band between the rows.
# The table SRAMs stand as two stacked face-to-face pairs in the north-east.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Sites are 0.054 um wide and rows 0.27 um high. M4 tracks run at 0.048 um from
# 0.012 um, so a row origin on a multiple of 2.16 um puts the pins of an
# unflipped SRAM on track, and one 1.08 um above it those of a flipped one.
proc snap {value step {base 0.0}} {
    return [expr {$base + round(($value - $base) / $step) * $step}]
}
proc snap_down {value step {base 0.0}} {
    return [expr {$base + floor(($value - $base) / $step + 1e-6) * $step}]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# FIND THE SRAMS
set buffer_srams {}
set table_srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        if {![regexp {u_bank([0-3])[./]u_sram([0-2])[./]} [$inst getName] -> bank third]} {
            utl::error FLW 31 "circular-buffer SRAM [$inst getName] is not under u_bankN/u_sramN"
        }
        dict set buffer_srams $bank $third $inst
    } elseif {$master eq "fakeram_256x64"} {
        lappend table_srams $inst
    }
}
if {[dict size $buffer_srams] != 4 || [llength $table_srams] != 4} {
    utl::error FLW 32 "expected 12 circular-buffer and 4 table SRAMs"
}
set table_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $table_srams]

set width [expr {double([[[dict get $buffer_srams 0 0] getMaster] getWidth]) / $dbu}]
set height [expr {double([[[dict get $buffer_srams 0 0] getMaster] getHeight]) / $dbu}]
set channel $::env(SRAM_CHANNEL)
set back_gap 1.08
set pair_pitch [expr {2 * $width + $channel + $back_gap}]

# CIRCULAR-BUFFER ROWS
# Left SRAMs are mirrored so that the pins of each pair face the channel
# between them. The south row is also flipped in y, so that the read data pins
# (at the bottom of an unflipped SRAM) face the band in both rows.
set south_y [snap $core_y0 2.16 1.08]
if {$south_y < $core_y0} {
    set south_y [expr {$south_y + 2.16}]
}
set north_y [snap_down [expr {$core_y1 - $height}] 2.16]
set band [expr {$north_y - $south_y - $height}]

for {set third 0} {$third < 3} {incr third} {
    set left_x [snap [expr {$core_x0 + $third * $pair_pitch}] 0.054]
    set right_x [snap [expr {$left_x + $width + $channel}] 0.054]
    place [dict get $buffer_srams 0 $third] $left_x $north_y MY
    place [dict get $buffer_srams 1 $third] $right_x $north_y R0
    place [dict get $buffer_srams 2 $third] $left_x $south_y R180
    place [dict get $buffer_srams 3 $third] $right_x $south_y MX
    lappend channels [list [expr {$left_x + $width}] $right_x]
}
set block_x1 [expr {$right_x + $width}]

# TABLE STACK
set table_width [expr {double([[[lindex $table_srams 0] getMaster] getWidth]) / $dbu}]
set table_height [expr {double([[[lindex $table_srams 0] getMaster] getHeight]) / $dbu}]
set table_channel $::env(TABLE_CHANNEL)
set table_x0 [snap [expr {$block_x1 + $::env(TABLE_GAP)}] 0.054]
set table_x1 [snap [expr {$table_x0 + $table_width + $table_channel}] 0.054]
set table_top [snap_down [expr {$core_y1 - $table_height}] 2.16]
set table_low [snap_down [expr {$table_top - $table_height - $back_gap}] 2.16]
place [lindex $table_srams 0] $table_x0 $table_top MY
place [lindex $table_srams 1] $table_x1 $table_top R0
place [lindex $table_srams 2] $table_x0 $table_low MY
place [lindex $table_srams 3] $table_x1 $table_low R0
lappend channels [list [expr {$table_x0 + $table_width}] $table_x1]

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the pin channels, which carry the
# SRAM nets to the band. Legalization may still put buffers there.
foreach channel_span [lrange $channels 0 2] {
    lassign $channel_span x0 x1
    foreach y0 [list $south_y $north_y] {
        set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round(($y0 + $height) * $dbu)}]]
        $blockage setSoft
    }
}
lassign [lindex $channels 3] x0 x1
set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($table_low * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($table_top + $table_height) * $dbu)}]]
$blockage setSoft

# TOP STRIP
# The north row and the table stack stop up to 2.16 um short of the core edge,
# the step that keeps their pins on track. Cells in that strip would have no
# free routing layer below M5, so global placement keeps out. The blockage is
# soft because the row end caps stay there.
set top_y [expr {min($north_y + $height, $table_top + $table_height)}]
if {$core_y1 - $top_y > 0.01} {
    set blockage [odb::dbBlockage_create $block [expr {round($core_x0 * $dbu)}] [expr {round($top_y * $dbu)}] \
        [expr {round(($table_x1 + $table_width) * $dbu)}] [expr {round($core_y1 * $dbu)}]]
    $blockage setSoft
}

puts [format "circular-buffer block %.2f um wide, band %.2f um between y %.2f and %.2f" \
    [expr {$block_x1 - $core_x0}] $band [expr {$south_y + $height}] $north_y]
puts [format "table stack x %.2f to %.2f, y %.2f to %.2f" $table_x0 [expr {$table_x1 + $table_width}] $table_low [expr {$table_top + $table_height}]]
