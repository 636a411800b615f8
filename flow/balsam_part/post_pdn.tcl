# SRAM SUPPLY VIAS
# The SRAM grid joins each M5 strap to the SRAM's 96 nm M4 supply stripe with a
# via whose M4 plate covers the whole crossing. The SRAMs have no layout in the
# kit, so that plate stands alone in the GDS, and an M4 shape 96 nm tall breaks
# the rule that M4's vertical width is an odd multiple of its 24 nm minimum.
# Each such via is replaced by one whose plate is trimmed to the next odd
# multiple below, centred on the stripe, with the same cuts and M5 plate.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set step [$m4 getWidth]

set trimmed_vias [dict create]
set moves {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                continue
            }
            set name [$via getName]
            if {![dict exists $trimmed_vias $name]} {
                set plate_height 0
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq "M4"} {
                        set plate_height [expr {[$shape yMax] - [$shape yMin]}]
                    }
                }
                if {$plate_height == 0 || ($plate_height / $step) % 2 == 1 || $plate_height % $step != 0} {
                    dict set trimmed_vias $name NULL
                } else {
                    set trim [expr {$step / 2}]
                    set trimmed [odb::dbVia_create $block ${name}_M4TRIM]
                    foreach shape [$via getBoxes] {
                        set layer [$shape getTechLayer]
                        set y0 [$shape yMin]
                        set y1 [$shape yMax]
                        if {[$layer getName] eq "M4"} {
                            incr y0 $trim
                            incr y1 -$trim
                        }
                        odb::dbBox_create $trimmed $layer [$shape xMin] $y0 [$shape xMax] $y1
                    }
                    dict set trimmed_vias $name $trimmed
                }
            }
            set trimmed [dict get $trimmed_vias $name]
            if {$trimmed ne "NULL"} {
                lappend moves [list $swire $box $trimmed]
            }
        }
    }
}

foreach move $moves {
    lassign $move swire box trimmed
    lassign [$box getViaXY] x y
    odb::dbSBox_create $swire $trimmed $x $y [$box getWireShapeType]
    odb::dbSBox_destroy $box
}
utl::info FLW 41 "[llength $moves] supply vias with an even-width M4 plate trimmed"
