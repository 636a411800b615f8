# Setup timing of the routed design on the router's own extraction, so that the
# landing checks can hold negative slack to the pending list. Timing reads the
# extraction only from the SPEF file.
set_propagated_clock [all_clocks]

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

# CLOCK NET DETOURS
# The global router clears its overflow by moving nets off the crowded
# places, and a clock net may go with them: a partition leaf net with registers
# on both sides of the south-west pair's inner corner (spanning tree 59 um)
# can be sent 229 um round by the core's south edge, which gives its far
# registers 213 ps of clock slew at the typical corner against a limit of 60.
# A clock net whose wire is longer than one and a half times the rectilinear
# spanning tree of its pins plus 10 um therefore gets new guides and is routed
# again. The global router then sees the congestion that the detailed wires
# leave, which is less, and routes it direct. Clock nets routed without a
# detour lie within 0.76 of this bound at both levels.
proc spanning_tree_length {xs ys} {
    set count [llength $xs]
    set joined [lrepeat $count 0]
    set distance [lrepeat $count inf]
    lset distance 0 0
    set total 0
    for {set step 0} {$step < $count} {incr step} {
        set next -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $joined $i] && ($next < 0 || [lindex $distance $i] < [lindex $distance $next])} {
                set next $i
            }
        }
        lset joined $next 1
        set total [expr {$total + [lindex $distance $next]}]
        set x [lindex $xs $next]
        set y [lindex $ys $next]
        for {set i 0} {$i < $count} {incr i} {
            set d [expr {abs([lindex $xs $i] - $x) + abs([lindex $ys $i] - $y)}]
            if {![lindex $joined $i] && $d < [lindex $distance $i]} {
                lset distance $i $d
            }
        }
    }
    return $total
}
proc clock_net_detours {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set detours {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} continue
        set tree [expr {[spanning_tree_length $xs $ys] / double($dbu)}]
        set length [expr {[[$net getWire] getLength] / double($dbu)}]
        if {$length > 1.5 * $tree + 10.0} {
            lappend detours $net
            puts [format "clock net %s: %.1f um of wire, spanning tree %.1f um" [$net getName] $length $tree]
        }
    }
    return $detours
}
set detours [clock_net_detours]
if {[llength $detours] > 0} {
    puts "clock net detours: [llength $detours] nets routed again"
    global_route -start_incremental
    foreach net $detours {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    set detours [clock_net_detours]
    if {[llength $detours] > 0} {
        utl::warn FLW 46 "[llength $detours] clock nets still longer than their bound after routing again"
    }
}

# ROUTER VIOLATIONS
# Where the router ends with violations (three wires round an inner SRAM corner
# of the partition), the nets it names get new guides and are routed again,
# for at most two rounds. Extraction stops on a short, so this comes first.
for {set round 1} {$round <= 2} {incr round} {
    set stream [open $drc_report]
    set nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $stream]]]
    close $stream
    if {[llength $nets] == 0} {
        break
    }
    puts "router violations, round $round: [llength $nets] nets routed again"
    global_route -start_incremental
    foreach name $nets {
        set net [[ord::get_db_block] findNet [string range $name 4 end]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

# ROUTED ECO
# A level with ROUTED_ECO set mends its last setup, hold and slew misses on
# the routed database. The constraints are read again with the tree built,
# since the route stage reads the ones written before the post-tree repair.
if {[info exists ::env(ROUTED_ECO)] && $::env(ROUTED_ECO) eq "1"} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC_FILE)
    # A level may add bounds that only the routed ECO repairs to, so that the
    # placement and route before it stay those of the flow constraints.
    if {[info exists ::env(ECO_SDC_FILE)] && $::env(ECO_SDC_FILE) ne ""} {
        read_sdc $::env(ECO_SDC_FILE)
    }
    set_propagated_clock [all_clocks]

    # Sign-off read a few pins 1 to 2% over the slew limit that the router's
    # extraction had under it, so the ECO repairs to a tighter limit.
    if {[info exists ::env(ECO_SLEW_LIMIT)] && $::env(ECO_SLEW_LIMIT) ne ""} {
        set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
    }

    # The twin flavour's LEF joins the database here, and its Liberty came
    # with the stage's libraries.
    foreach lef $::env(ECO_LEFS) {
        read_lef $lef
    }
    set_dont_use $::env(DONT_USE_CELLS)

    # The scan enable tree was kept from the earlier repairs, which would fold
    # its leaves together. Its slew is repaired here like any other net.
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_en_* [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match scan_en_* [$net getName]]} {
            $net setDoNotTouch 0
        }
    }

    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_2_eco_before.spef
    read_spef $::env(RESULTS_DIR)/5_2_eco_before.spef
    puts [format "routed eco start: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
              [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

    source $::env(COMMON_FLOW)/vt_swap.tcl
    source $::env(ROUTE_ECO_TCL)
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef

set timing_stage route
set timing_report $::env(REPORTS_DIR)/5_route_timing.rpt
source $::env(COMMON_FLOW)/report_timing.tcl
