# CONTROL INPUT HOLD
# Shift mode times hold from the control inputs into the control slave at every
# corner. The flow's session loads the slow and fast corners together, and with
# both loaded these paths read met, while a session with the fast corner alone
# reads ctl_req up to 18 ps short and ctl_wdata up to 4 ps short. No earlier
# arrival in the flow constraints moved the flow's repair (30 ps changed
# nothing), so each control input gets a chain of buffers behind its port
# buffer: four on the request, which reaches the synchronizer's first stage,
# and two on the others, about 45 ps and 23 ps at the fast corner. The inputs'
# 714 ps bound easily spares them. The buffers are kept from the setup repair,
# which removes buffers it finds idle.
set block [ord::get_db_block]
set hold_buffers {}
foreach port [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set output_net ""
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set output_net [$iterm getNet]
            }
        }
        if {$output_net eq "NULL" || $output_net eq "" || [llength [$output_net getITerms]] < 2} continue
        set net $output_net
    }
    set stages [expr {[get_full_name $port] eq "ctl_req" ? 4 : 2}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        lappend hold_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
            -buffer_name control_hold -net_name control_hold]
    }
}
set_dont_touch $hold_buffers
puts "control inputs: [llength $hold_buffers] hold buffers"

# CLOCK BUFFERS BY THE STRAPS
# The clock buffers draw a third of the logic's power, a leaf buffer up to
# 43 uW, and each one's current runs along the 18 nm M1 and M2 rails to the
# nearest M3 pair. A leaf buffer 4 um from its pair made the partition's worst
# static drop (8 mV), and a few side by side made more. Each leaf buffer is
# therefore centred under an M3 pair that has an M5 strap over it, one buffer
# to a pair in each band of eight rows, and the legalization after the repair
# gives it a free site there. The buffers above the leaves stay where the tree
# put them, since moving them as well cost 40 ps of routed setup.
set m3 [[ord::get_db_tech] findLayer M3]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x0 [[$block getCoreArea] xMin]
set dbu [$block getDefUnits]
set first [expr {$core_x0 + round(0.315 * $dbu)}]
set pitch [expr {round(5.4 * $dbu)}]

# A pair under an M5 strap has its VSS strap centred 0.315 + 5.4 k um from the
# core's west edge, and its centre 0.096 um east of that.
set straps {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m3 || [$box getDX] != round(0.09 * $dbu)} continue
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($centre - $first) % $pitch == 0} {
            lappend straps [list [expr {$centre + round(0.096 * $dbu)}] [$box yMin] [$box yMax]]
        }
    }
}
# A buffer whose nearest pairs within 6 um are taken in its band goes to the
# nearest pair all the same.
set band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set taken [dict create]
set reach [expr {round(6.0 * $dbu)}]
set moved 0
set total_shift 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_free ""
    set band [expr {$centre_y / $band_height}]
    foreach strap $straps {
        lassign $strap strap_x strap_y0 strap_y1
        if {$centre_y < $strap_y0 || $centre_y > $strap_y1} continue
        set distance [expr {abs($strap_x - $centre_x)}]
        if {$best eq "" || $distance < abs($best - $centre_x)} {
            set best $strap_x
        }
        if {$distance <= $reach && ![dict exists $taken $strap_x,$band] && \
                ($best_free eq "" || $distance < abs($best_free - $centre_x))} {
            set best_free $strap_x
        }
    }
    if {$best_free ne ""} {
        set best $best_free
    }
    if {$best ne ""} {
        dict set taken $best,$band 1
    }
    if {$best eq "" || abs($best - $centre_x) <= $site_width} continue
    set x0 [expr {$best - [$box getDX] / 2}]
    set x0 [expr {$core_x0 + round(double($x0 - $core_x0) / $site_width) * $site_width}]
    incr total_shift [expr {abs($x0 - [$box xMin])}]
    $inst setLocation $x0 [$box yMin]
    incr moved
}
utl::info FLW 45 [format "%d clock leaf buffers centred under their M3 pairs, %.1f um moved in all" $moved [expr {double($total_shift) / [$block getDefUnits]}]]

source $::env(COMMON_FLOW)/post_cts.tcl
