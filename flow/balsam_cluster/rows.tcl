# SPINE ROWS
# Rows are kept in the spine alone. The channels between the north and south
# partitions are under 10 um, too short for tap cells beside the partitions,
# and carry only the control wires.
# The rows stop ROW_INSET short of the partitions, because the rails that
# follow them would otherwise touch the partitions' obstructions on M1 and M2,
# which the router's checker reads as a short.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set inset [expr {round($::env(ROW_INSET) * $dbu)}]
set spine_x0 [expr {round($::env(SPINE_X0) * $dbu) + $inset}]
set spine_x1 [expr {round($::env(SPINE_X1) * $dbu) - $inset}]

set kept 0
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set site_width [$site getWidth]
    set x0 [expr {max([$box xMin], $spine_x0)}]
    set x0 [expr {[$box xMin] + (($x0 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set x1 [expr {min([$box xMax], $spine_x1)}]
    set sites [expr {($x1 - $x0) / $site_width}]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites <= 0} {
        incr removed
        continue
    }
    odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $sites $site_width
    incr kept
}
puts "rows: $kept kept in the spine, $removed outside it removed"
