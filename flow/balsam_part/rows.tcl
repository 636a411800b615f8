# GRID STEPS
# Sites are 0.054 um wide and rows 0.27 um high. M4 tracks run at 0.048 um from
# 0.012 um, so a row origin on a multiple of 2.16 um puts the pins of an
# unflipped SRAM on track, and one 1.08 um above it those of a flipped one.
proc snap {value step {base 0.0}} {
    return [expr {$base + round(($value - $base) / $step) * $step}]
}

proc snap_down {value step {base 0.0}} {
    return [expr {$base + floor(($value - $base) / $step + 1e-6) * $step}]
}

# SRAM ROWS
# Returns the origins of the south and north rows and the SRAM height. The pin
# script places the logic ports against the band between the rows, and the
# macro script places the SRAMs. The south row stands SOUTH_ROW_GAP clear of
# the core's bottom edge, so that the address and control pins at the far end
# of its channels can also be wired from below.
proc sram_rows {block} {
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_y0 [expr {double([$core yMin]) / $dbu}]
    set core_y1 [expr {double([$core yMax]) / $dbu}]
    set master [[ord::get_db] findMaster fakeram_256x128]
    set height [expr {double([$master getHeight]) / $dbu}]

    set bottom [expr {$core_y0 + $::env(SOUTH_ROW_GAP)}]
    set south_y [snap $bottom 2.16 1.08]
    if {$south_y < $bottom - 1e-6} {
        set south_y [expr {$south_y + 2.16}]
    }
    set north_y [snap_down [expr {$core_y1 - $height}] 2.16]
    return [list $south_y $north_y $height]
}
