set die [$block getDieArea]
set trial_wire [odb::dbSWire_create $net ROUTED]

proc boxes_on {net layer_name} {
    set found {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $found
}

proc via_between {net lower upper} {
    set count [dict create]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} { continue }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { continue }
            if {[[$via getBottomLayer] getName] eq $lower && [[$via getTopLayer] getName] eq $upper} {
                dict incr count $via
            }
        }
    }
    set best ""
    set most 0
    dict for {via n} $count { if {$n > $most} { set best $via; set most $n } }
    return $best
}

# COPIES
# Each entry of IR_TRIAL is {layer dx dy width}. Every strap of the layer is
# copied, moved by dx and dy (um) and drawn at the width (0 keeps it), and the
# net's most common via between the two layers joins each copy to the layers
# above and below wherever they cross.
# Copies are kept inside the rectangles of IR_TRIAL_REGIONS (um), if given.
set regions [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
if {[info exists ::env(IR_TRIAL_REGIONS)] && $::env(IR_TRIAL_REGIONS) ne ""} {
    set regions {}
    foreach region $::env(IR_TRIAL_REGIONS) {
        set scaled {}
        foreach value $region { lappend scaled [expr {round($value * $dbu)}] }
        lappend regions $scaled
    }
}

foreach entry $::env(IR_TRIAL) {
    lassign $entry layer_name dx dy width
    set layer [$tech findLayer $layer_name]
    set dx [expr {round($dx * $dbu)}]
    set dy [expr {round($dy * $dbu)}]
    set new {}
    foreach box [boxes_on $net $layer_name] {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 + $dx}]; set x1 [expr {$x1 + $dx}]
        set y0 [expr {$y0 + $dy}]; set y1 [expr {$y1 + $dy}]
        if {$width > 0} {
            set w [expr {round($width * $dbu)}]
            if {$y1 - $y0 > $x1 - $x0} {
                set c [expr {($x0 + $x1) / 2}]; set x0 [expr {$c - $w / 2}]; set x1 [expr {$x0 + $w}]
            } else {
                set c [expr {($y0 + $y1) / 2}]; set y0 [expr {$c - $w / 2}]; set y1 [expr {$y0 + $w}]
            }
        }
        if {$x0 < [$die xMin] || $x1 > [$die xMax] || $y0 < [$die yMin] || $y1 > [$die yMax]} { continue }
        foreach region $regions {
            lassign $region rx0 ry0 rx1 ry1
            set cx0 [expr {max($x0, $rx0)}]; set cx1 [expr {min($x1, $rx1)}]
            set cy0 [expr {max($y0, $ry0)}]; set cy1 [expr {min($y1, $ry1)}]
            if {$cx0 >= $cx1 || $cy0 >= $cy1} { continue }
            odb::dbSBox_create $trial_wire $layer $cx0 $cy0 $cx1 $cy1 STRIPE
            lappend new [list $cx0 $cy0 $cx1 $cy1]
        }
    }
    set level [string range $layer_name 1 end]
    set vias 0
    foreach other [list M[expr {$level - 1}] M[expr {$level + 1}]] {
        if {$other eq "M4" || $other eq "M10"} { continue }
        set lower [expr {$other < $layer_name ? $other : $layer_name}]
        set upper [expr {$other < $layer_name ? $layer_name : $other}]
        set via [via_between $net $lower $upper]
        if {$via eq ""} { puts "IRTOP trial no via $lower $upper"; continue }
        set targets [boxes_on $net $other]
        foreach box $new {
            lassign $box ax0 ay0 ax1 ay1
            foreach target $targets {
                lassign $target bx0 by0 bx1 by1
                set cx0 [expr {max($ax0, $bx0)}]; set cx1 [expr {min($ax1, $bx1)}]
                set cy0 [expr {max($ay0, $by0)}]; set cy1 [expr {min($ay1, $by1)}]
                if {$cx0 < $cx1 && $cy0 < $cy1} {
                    odb::dbSBox_create $trial_wire $via [expr {($cx0 + $cx1) / 2}] [expr {($cy0 + $cy1) / 2}] STRIPE
                    incr vias
                }
            }
        }
    }
    puts "IRTOP trial $layer_name copies [llength $new] vias $vias"
}
