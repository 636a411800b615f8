source $::env(COMMON_FLOW)/scan_swap.tcl

# FEEDTHROUGH STRIP
# The feedthrough station keeps to a fenced strip along the east edge, where its
# wires run north on M4 and M5 clear of the partition's own logic.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set strip_width [expr {round($::env(FT_STRIP_WIDTH) * $dbu)}]

set station {}
foreach inst [$block getInsts] {
    if {[regexp $::env(FT_INSTANCE_PATTERN) [$inst getName]]} {
        lappend station $inst
    }
}
if {[llength $station] == 0} {
    utl::error FLW 21 "no instance matches $::env(FT_INSTANCE_PATTERN)"
}

set region [odb::dbRegion_create $block ft_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - $strip_width}] [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region ft_strip]
foreach inst $station {
    $group addInst $inst
}
puts "feedthrough strip: [llength $station] cells fenced in [expr {double($strip_width) / $dbu}] um"
