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
# Every signal pin is on the east edge, on M4, south to north in the order of
# the bus plan: feedthrough in, dispatch, control with clock, reset and scan,
# return, feedthrough out.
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
# Only the feedthrough station, in the east strip, meets the fti and fto pins,
# so they face the south and north SRAM rows. The other pins face the band,
# where the logic behind them is reached on M4. Pins sit on M4 tracks (0.048
# um pitch, 0.012 um offset), evenly over their span, with a gap of twelve
# slots between groups.
proc place_span {groups y0 y1 x} {
    set track 0.048
    set offset 0.012
    set gap 12
    set pin_count 0
    foreach names $groups {
        incr pin_count [llength $names]
    }
    set slots [expr {$pin_count + $gap * ([llength $groups] - 1)}]
    set pitch [expr {floor(($y1 - $y0) / $slots / $track) * $track}]
    set span [expr {$pitch * ($slots - 1)}]
    set y [expr {$y0 + ($y1 - $y0 - $span) / 2.0}]
    set y [expr {$offset + round(($y - $offset) / $track) * $track}]
    puts [format "east edge: %d pins at %.3f um pitch from y %.1f to %.1f" $pin_count $pitch $y [expr {$y + $span}]]
    foreach names $groups {
        foreach name $names {
            place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
            set y [expr {$y + $pitch}]
        }
        set y [expr {$y + $gap * $pitch}]
    }
}

source [file join [file dirname [info script]] rows.tcl]
lassign [sram_rows $block] south_y north_y height
set band_y0 [expr {$south_y + $height}]
set edge_gap 1.0
place_span [lrange $ordered 0 0] [expr {$die_y0 + 2.0}] [expr {$band_y0 - $edge_gap}] $die_x1
place_span [lrange $ordered 1 3] [expr {$band_y0 + $edge_gap}] [expr {$north_y - $edge_gap}] $die_x1
place_span [lrange $ordered 4 4] [expr {$north_y + $edge_gap}] [expr {$die_y1 - 2.0}] $die_x1
