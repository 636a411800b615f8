# INNER CORNER CAPACITY
# Wires between the band over a south pair and the open area below the band
# turn round the pair's inner corner. The global router gets less capacity
# there, so that it spreads those wires and leaves the detailed router room to
# turn them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        lappend boxes [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($dbu)}}]
    }
}
set low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set west_x {}
set east_x {}
set top_y $low
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 > $low + 1.0} {
        continue
    }
    set top_y [expr {max($top_y, $y1)}]
    if {$x1 < $middle} {
        lappend west_x $x1
    } else {
        lappend east_x $x0
    }
}
set corners [list [tcl::mathfunc::max {*}$west_x] [tcl::mathfunc::min {*}$east_x]]

set reach $::env(CORNER_ROUTE_REACH)
foreach x $corners {
    set region [list [expr {$x - $reach}] [expr {$top_y - $reach}] [expr {$x + $reach}] [expr {$top_y + $reach}]]
    foreach layer {M2 M3 M4 M5} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(CORNER_ROUTE_ADJUSTMENT)
    }
    puts [format "inner corner: global routing capacity cut by %s in {%s}" $::env(CORNER_ROUTE_ADJUSTMENT) [join [lmap v $region {format %.2f $v}]]]
}

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic. The
# timing repair at global route once rebuilt the logic behind ret_ready and
# took its input buffer into it, so each port's own buffer is kept from here
# on, at the size the placement repairs gave it.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr port_buffers
    }
}
puts "port buffers kept: $port_buffers"
