set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

source [file join [file dirname [info script]] rows.tcl]

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc soft_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# Places two SRAMs face to face across a pin channel, the west one mirrored,
# and returns the channel's edges and the pair's east edge. A flipped pair has
# its read data pins at the top, next to the band.
proc place_pair {west east x y flipped} {
    set dbu [[ord::get_db_block] getDefUnits]
    set width [expr {double([[$west getMaster] getWidth]) / $dbu}]
    set east_x [snap [expr {$x + $width + $::env(SRAM_CHANNEL)}] 0.054]
    if {$flipped} {
        place $west $x $y R180
        place $east $east_x $y MX
    } else {
        place $west $x $y MY
        place $east $east_x $y R0
    }
    return [list [expr {$x + $width}] $east_x [expr {$east_x + $width}]]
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
set back_gap 1.08
lassign [sram_rows $block] south_y north_y height
set band_y0 [expr {$south_y + $height}]

# ROWS
# The first and last thirds of a column stand as pairs in a north row (banks 0
# and 1) and a south row (banks 2 and 3). All four SRAMs of the middle third
# stand in the north row, so that the core below them is open from the band
# down to the core's edge. The lanes take that open area, where their rotators
# and bank fan-in have the full height to cross in, and only the data of the
# first and last thirds runs through the band over the south pairs. The south
# row is flipped so that the read data pins of both rows face the band.
set channels {}

# FIRST THIRD, WEST EDGE
set x [snap $core_x0 0.054]
set pair [place_pair [dict get $buffer_srams 0 0] [dict get $buffer_srams 1 0] $x $north_y 0]
lappend channels [list {*}[lrange $pair 0 1] $north_y]
set pair [place_pair [dict get $buffer_srams 2 0] [dict get $buffer_srams 3 0] $x $south_y 1]
lappend channels [list {*}[lrange $pair 0 1] $south_y]
set open_x0 [lindex $pair 2]

# MIDDLE THIRD, NORTH ROW ONLY
set x [snap [expr {$open_x0 + $back_gap}] 0.054]
set pair [place_pair [dict get $buffer_srams 0 1] [dict get $buffer_srams 1 1] $x $north_y 0]
lappend channels [list {*}[lrange $pair 0 1] $north_y]
set x [snap [expr {[lindex $pair 2] + $back_gap}] 0.054]
set pair [place_pair [dict get $buffer_srams 2 1] [dict get $buffer_srams 3 1] $x $north_y 0]
lappend channels [list {*}[lrange $pair 0 1] $north_y]

# LAST THIRD
# The south pair stands in the south-east corner against the feedthrough
# strip, so that the open area reaches the east part without a pinch. Only
# feedthrough pins face this pair.
set x [snap [expr {[lindex $pair 2] + $back_gap}] 0.054]
set pair [place_pair [dict get $buffer_srams 0 2] [dict get $buffer_srams 1 2] $x $north_y 0]
lappend channels [list {*}[lrange $pair 0 1] $north_y]
set block_x1 [lindex $pair 2]
set open_x1 [snap_down [expr {$core_x1 - $::env(FT_STRIP_WIDTH) - $back_gap - 2 * $width - $::env(SRAM_CHANNEL)}] 0.054]
set pair [place_pair [dict get $buffer_srams 2 2] [dict get $buffer_srams 3 2] $open_x1 $south_y 1]
lappend channels [list {*}[lrange $pair 0 1] $south_y]

# TABLE STACK
# The stack starts at the north row's origin, so that it takes none of the
# band. Where the core's top leaves too little room for the upper pair on the
# next unflipped origin, that pair is flipped, which puts its pins on track
# 1.08 um lower.
set table_width [expr {double([[[lindex $table_srams 0] getMaster] getWidth]) / $dbu}]
set table_height [expr {double([[[lindex $table_srams 0] getMaster] getHeight]) / $dbu}]
set table_x0 [snap [expr {$block_x1 + $::env(TABLE_GAP)}] 0.054]
set table_x1 [snap [expr {$table_x0 + $table_width + $::env(TABLE_CHANNEL)}] 0.054]
set table_low $north_y
set table_top [expr {$table_low + ceil(($table_height + $back_gap) / 2.16 - 1e-6) * 2.16}]
set upper_flipped [expr {$table_top + $table_height > $core_y1 + 1e-6}]
if {$upper_flipped} {
    set table_top [expr {$table_low + 1.08 + ceil(($table_height - 1.08) / 2.16 - 1e-6) * 2.16}]
    if {$table_top + $table_height > $core_y1 + 1e-6} {
        utl::error FLW 33 "the table stack does not fit above the north row"
    }
    place [lindex $table_srams 0] $table_x0 $table_top R180
    place [lindex $table_srams 1] $table_x1 $table_top MX
} else {
    place [lindex $table_srams 0] $table_x0 $table_top MY
    place [lindex $table_srams 1] $table_x1 $table_top R0
}
place [lindex $table_srams 2] $table_x0 $table_low MY
place [lindex $table_srams 3] $table_x1 $table_low R0

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the pin channels, and out of an
# apron in front of each mouth, where the channel's 534 nets fan out into the
# band. Legalization may still put buffers there.
set apron $::env(CHANNEL_APRON)
foreach channel $channels {
    lassign $channel x0 x1 y0
    if {$y0 > $south_y + 1e-3} {
        soft_blockage $x0 [expr {$y0 - $apron}] $x1 [expr {$y0 + $height}]
    } else {
        soft_blockage $x0 $y0 $x1 [expr {$y0 + $height + $apron}]
    }
}
soft_blockage [expr {$table_x0 + $table_width}] $table_low $table_x1 [expr {$table_top + $table_height}]

# INNER CORNERS
# Every wire between the band over a south pair and the open area turns round
# the pair's inner corner, where cells can be wired from two sides only.
set pad $::env(CORNER_PAD)
soft_blockage $open_x0 [expr {$band_y0 - $pad}] [expr {$open_x0 + $pad}] [expr {$band_y0 + $pad}]
soft_blockage [expr {$open_x1 - $pad}] [expr {$band_y0 - $pad}] $open_x1 [expr {$band_y0 + $pad}]

# EDGE STRIPS
# The north row and the table stack stop up to 2.16 um short of the core's top,
# the step that keeps their pins on track, and the south pairs stand clear of
# its bottom. Cells in those strips, or in the narrow strip between the table
# stack and the feedthrough strip, could not be wired, so global placement
# keeps out. The blockages are soft because the row end caps stay there.
set top_y [expr {min($north_y + $height, $table_top + $table_height)}]
if {$core_y1 - $top_y > 0.01} {
    soft_blockage $core_x0 $top_y [expr {$table_x1 + $table_width}] $core_y1
}
if {$south_y - $core_y0 > 0.01} {
    soft_blockage $core_x0 $core_y0 $open_x0 $south_y
    soft_blockage $open_x1 $core_y0 [expr {$core_x1 - $::env(FT_STRIP_WIDTH)}] $south_y
}
soft_blockage [expr {$table_x1 + $table_width}] $north_y [expr {$core_x1 - $::env(FT_STRIP_WIDTH)}] $core_y1

puts [format "band %.2f um between y %.2f and %.2f" [expr {$north_y - $band_y0}] $band_y0 $north_y]
puts [format "open area %.2f um wide between x %.2f and %.2f, below the band" \
    [expr {$open_x1 - $open_x0}] $open_x0 $open_x1]
puts [format "table stack x %.2f to %.2f, y %.2f to %.2f" \
    $table_x0 [expr {$table_x1 + $table_width}] $table_low [expr {$table_top + $table_height}]]
