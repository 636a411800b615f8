# PORT ORDER
proc port_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name -1]
}

# Ports of the listed bases, in the order of the list and then by bit. A base
# may carry a bit range, as in {scan_in 8 23}.
proc select_ports {ports selectors} {
    set chosen {}
    foreach selector $selectors {
        lassign $selector base low high
        set members {}
        foreach name $ports {
            lassign [port_key $name] port_base bit
            if {$port_base ne $base} continue
            if {$low ne "" && ($bit < $low || $bit > $high)} continue
            lappend members [list $bit $name]
        }
        if {[llength $members] == 0} {
            utl::error FLW 111 "no port matches $selector"
        }
        foreach member [lsort -integer -index 0 $members] {
            lappend chosen [lindex $member 1]
        }
    }
    return $chosen
}

# PIN SPREADING
# Pins are spread evenly over a span of one edge, taking the layers in turn,
# and each goes to the nearest free track of its layer.
proc place_span {names edge layers from to} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set die_x0 [expr {double([$die xMin]) / $dbu}]
    set die_y0 [expr {double([$die yMin]) / $dbu}]
    set die_y1 [expr {double([$die yMax]) / $dbu}]
    set count [llength $names]
    set layer_count [llength $layers]
    set step [expr {($to - $from) / $count}]
    foreach layer $layers {
        set tracks [$block findTrackGrid [$tech findLayer $layer]]
        if {$edge eq "west"} {
            set grid [lsort -real [lmap y [$tracks getGridY] {expr {double($y) / $dbu}}]]
        } else {
            set grid [lsort -real [lmap x [$tracks getGridX] {expr {double($x) / $dbu}}]]
        }
        set pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
        dict set origin $layer [lindex $grid 0]
        dict set layer_pitch $layer $pitch
        dict set last $layer -1e9
        if {$step * $layer_count < $pitch} {
            utl::error FLW 112 [format "%d pins over %.1f um do not fit on %s" $count [expr {$to - $from}] $layers]
        }
    }
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % $layer_count}]]
        set pitch [dict get $layer_pitch $layer]
        set base [dict get $origin $layer]
        set position [expr {$from + ($index + 0.5) * $step}]
        set track [expr {round(($position - $base) / $pitch)}]
        set position [expr {$base + $track * $pitch}]
        if {$position <= [dict get $last $layer] + 1e-6} {
            set position [expr {[dict get $last $layer] + $pitch}]
        }
        dict set last $layer $position
        set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
        set depth [expr {8 * $width}]
        set inset [expr {$depth / 2.0}]
        switch $edge {
            south {
                place_pin -pin_name $name -layer $layer -location [list $position [expr {$die_y0 + $inset}]] \
                    -pin_size [list $width $depth] -force_to_die_boundary
            }
            north {
                place_pin -pin_name $name -layer $layer -location [list $position [expr {$die_y1 - $inset}]] \
                    -pin_size [list $width $depth] -force_to_die_boundary
            }
            west {
                place_pin -pin_name $name -layer $layer -location [list [expr {$die_x0 + $inset}] $position] \
                    -pin_size [list $depth $width] -force_to_die_boundary
            }
        }
        incr index
    }
    puts [format "%s edge: %d pins on %s from %.2f to %.2f um" $edge $count $layers $from $to]
}

set block [ord::get_db_block]
set spine_x0 $::env(SPINE_X0)
set spine_x1 $::env(SPINE_X1)
set spine_middle [expr {($spine_x0 + $spine_x1) / 2.0}]
set margin 0.5

set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}

# SOUTH EDGE
# Within the spine, west to east: the scan ports of the west partitions, the
# low half of the input data, clock, reset, test controls and the top's own
# chains, the high half with the stream controls, and the scan ports of the
# east partitions.
set south [select_ports $ports {
    {scan_in 8 39} {scan_out 8 39}
    {s_axis_tdata 0 127}
    {clk_core} {rst_core_n} {test_mode} {scan_en} {scan_in 0 7} {scan_out 0 7}
    {s_axis_tdata 128 255} {s_axis_tuser} {s_axis_tvalid} {s_axis_tready} {s_axis_tlast}
    {scan_in 40 71} {scan_out 40 71}
}]
place_span $south south {M5 M7} [expr {$spine_x0 + $margin}] [expr {$spine_x1 - $margin}]

# NORTH EDGE
# The symbol outputs take M7 over the spine and over the adjacent edges of
# u_part1 and u_part3, which leave M6 and M7 free.
set reach $::env(NORTH_REACH)
set north0 [select_ports $ports {{m0_axis_tdata} {m0_axis_tkeep} {m0_axis_tvalid} {m0_axis_tlast} {m0_axis_tready}}]
set north1 [lreverse [select_ports $ports {{m1_axis_tdata} {m1_axis_tkeep} {m1_axis_tvalid} {m1_axis_tlast} {m1_axis_tready}}]]
place_span $north0 north {M7} [expr {$spine_x0 - $reach}] [expr {$spine_middle - $margin}]
place_span $north1 north {M7} [expr {$spine_middle + $margin}] [expr {$spine_x1 + $reach}]

# WEST EDGE
# Level with the channel between u_part0 and u_part1
set west [select_ports $ports {
    {ctl_rdata} {ctl_ack} {rst_ctl_n} {clk_ctl} {ctl_req} {ctl_we} {ctl_addr} {ctl_wdata}
}]
place_span $west west {M4 M6} [expr {$::env(CHANNEL_Y0) + $margin}] [expr {$::env(CHANNEL_Y1) - $margin}]

# CHECK
set placed [concat $south $north0 $north1 $west]
foreach name $ports {
    if {$name ni $placed} {
        utl::error FLW 113 "port $name belongs to no edge"
    }
}
