set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# FIND THE PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "balsam_part"} continue
    if {![regexp {^u_part([0-3])$} [$inst getName] -> index]} {
        utl::error FLW 121 "partition [$inst getName] is not one of u_part0 to u_part3"
    }
    dict set partitions $index $inst
}
if {[dict size $partitions] != 4} {
    utl::error FLW 122 "expected four partitions, found [dict size $partitions]"
}

# PLACEMENT
# The west pair is placed R0 and the east pair MY, so that the pins of all four
# face the spine.
set placements [list \
    0 [list $core_x0 $core_y0 R0] \
    1 [list $core_x0 $::env(CHANNEL_Y1) R0] \
    2 [list $::env(SPINE_X1) $core_y0 MY] \
    3 [list $::env(SPINE_X1) $::env(CHANNEL_Y1) MY]]
foreach {index placement} $placements {
    lassign $placement x y orientation
    set inst [dict get $partitions $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# CHECK
# Every signal pin of a partition must lie on its spine edge.
foreach index [dict keys $partitions] {
    set inst [dict get $partitions $index]
    set edge [expr {$index < 2 ? $::env(SPINE_X0) : $::env(SPINE_X1)}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set distance [expr {min(abs([$box xMin] - $edge * $dbu), abs([$box xMax] - $edge * $dbu)) / $dbu}]
        if {$distance > 0.5} {
            utl::error FLW 123 "[$inst getName]/[[$iterm getMTerm] getName] is [format %.1f $distance] um from the spine"
        }
    }
    set box [$inst getBBox]
    puts [format "%s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
