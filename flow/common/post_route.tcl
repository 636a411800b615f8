# Setup timing of the routed design on the router's own extraction, so that the
# landing checks can hold negative slack to the pending list. Timing reads the
# extraction only from the SPEF file.
set_propagated_clock [all_clocks]

# ROUTER VIOLATIONS
# Where the router ends with violations (three wires round an inner SRAM corner
# of the partition), the nets it names get new guides and are routed again,
# for at most two rounds. Extraction stops on a short, so this comes first.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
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
