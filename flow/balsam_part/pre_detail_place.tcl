# LEGALIZATION KEEP-OUTS
# The soft blockages of the floorplan keep global placement out of the pin
# channels and the south pairs' inner corners, but legalization ignores them
# and filled both from the crowded rows around. Registers legalized into the
# south-east channel got leaf clock nets that run into the channel, and the
# cells packed beside the south-west inner corner drew the partition's worst
# supply drop. Hard blockages over the same places, found from the SRAMs, keep
# every later legalization out of them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# Row end caps and taps stand fixed in these places, and a fixed cell under a
# hard blockage fails the placement check, so each blockage is cut into
# columns that clear them.
proc hard_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    set fixed {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        lappend fixed [list [$box xMin] [$box xMax]]
    }
    set left $x0
    foreach span [lsort -integer -index 0 $fixed] {
        lassign $span fixed_x0 fixed_x1
        if {$fixed_x0 > $left} {
            odb::dbBlockage_create $block $left $y0 $fixed_x0 $y1
        }
        set left [expr {max($left, $fixed_x1)}]
    }
    if {$x1 > $left} {
        odb::dbBlockage_create $block $left $y0 $x1 $y1
    }
}

set boxes {}
foreach inst [$block getInsts] {
    if {[string match fakeram_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set edges [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($dbu)}}]
        lappend boxes [list {*}$edges [$inst getOrient]]
    }
}

# PIN CHANNELS
# A channel is the gap between two SRAMs of one row whose pin edges face each
# other (the west one mirrored), over the height they share.
set max_channel 20.0
set channel_count 0
foreach west $boxes {
    foreach east $boxes {
        lassign $west -> west_y0 west_x1 west_y1 west_orient
        lassign $east east_x0 east_y0 -> east_y1 east_orient
        if {$east_x0 <= $west_x1 || $east_x0 - $west_x1 > $max_channel} continue
        if {$west_orient ni {MY R180} || $east_orient ni {R0 MX}} continue
        set y0 [expr {max($west_y0, $east_y0)}]
        set y1 [expr {min($west_y1, $east_y1)}]
        if {$y1 <= $y0} continue
        hard_blockage $west_x1 $y0 $east_x0 $y1
        incr channel_count
    }
}

# INNER CORNERS
# The keep-outs are the floorplan's corner pads.
set low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set west_x {}
set east_x {}
set top_y $low
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 > $low + 1.0} continue
    set top_y [expr {max($top_y, $y1)}]
    if {$x1 < $middle} {
        lappend west_x $x1
    } else {
        lappend east_x $x0
    }
}
set pad $::env(CORNER_PAD)
set west_corner [tcl::mathfunc::max {*}$west_x]
set east_corner [tcl::mathfunc::min {*}$east_x]
hard_blockage $west_corner [expr {$top_y - $pad}] [expr {$west_corner + $pad}] [expr {$top_y + $pad}]
hard_blockage [expr {$east_corner - $pad}] [expr {$top_y - $pad}] $east_corner [expr {$top_y + $pad}]
puts [format "legalization keep-outs: %d pin channels, inner corners at x %.2f and %.2f, y %.2f" \
    $channel_count $west_corner $east_corner $top_y]
