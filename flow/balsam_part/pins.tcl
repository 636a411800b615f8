# Every signal pin is on the east edge, on M4, south to north in the order of
# the bus plan: feedthrough in, dispatch, control with clock, reset and scan,
# return, feedthrough out.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc port_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name -1]
}

proc port_order {names first} {
    set keyed {}
    foreach name $names {
        lassign [port_key $name] base bit
        set rank [lsearch -exact $first $base]
        if {$rank < 0} {
            set rank [llength $first]
        }
        lappend keyed [list $rank $base $bit $name]
    }
    set sorted [lsort -integer -index 2 $keyed]
    set sorted [lsort -index 1 $sorted]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap entry $sorted {lindex $entry 3}]
}

# GROUPS
set groups {
    {^fti_   {fti_valid fti_ready fti_last fti_data}}
    {^dsp_   {dsp_valid dsp_ready dsp_last dsp_data}}
    {^(ctl_|scan_|clk_core$|rst_core_n$|test_mode$) {ctl_req ctl_we ctl_ack ctl_addr ctl_wdata ctl_rdata clk_core rst_core_n test_mode scan_en scan_in scan_out}}
    {^ret_   {ret_valid ret_ready ret_last ret_data}}
    {^fto_   {fto_valid fto_ready fto_last fto_data}}
}

set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend signal_ports [$bterm getName]
}

set ordered {}
set placed {}
foreach group $groups {
    lassign $group pattern first
    set members [lsearch -all -inline -regexp $signal_ports $pattern]
    lappend ordered [port_order $members $first]
    lappend placed {*}$members
}
foreach name $signal_ports {
    if {$name ni $placed} {
        utl::error FLW 1 "port $name belongs to no pin group"
    }
}

# SPACING
# Pins sit on M4 tracks (0.048 um pitch, 0.012 um offset), with a gap of
# twelve slots between groups.
set track 0.048
set offset 0.012
set gap 12
set pin_count [llength $placed]
set slots [expr {$pin_count + $gap * ([llength $groups] - 1)}]
set usable [expr {$die_y1 - $die_y0 - 4.0}]
set pitch [expr {floor($usable / $slots / $track) * $track}]
set span [expr {$pitch * ($slots - 1)}]
set y [expr {$die_y0 + ($die_y1 - $die_y0 - $span) / 2.0}]
set y [expr {$offset + round(($y - $offset) / $track) * $track}]
puts [format "east edge: %d pins at %.3f um pitch over %.1f um" $pin_count $pitch $span]

foreach names $ordered {
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $die_x1 $y] -pin_size {0.192 0.024} -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    set y [expr {$y + $gap * $pitch}]
}
