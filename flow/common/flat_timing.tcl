set corner $::env(CORNER)
set copies {u_part0 u_part1 u_part2 u_part3}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# DESIGN
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design balsam_cluster

read_spef $::env(TOP_SPEF)
foreach copy $copies {
    read_spef -path $copy $::env(PART_SPEF)
}
report_parasitic_annotation

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
# The partition's SRAMs have a typical view only. Its own constraints derate them
# by 10% and are not read here, so the derate is repeated.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set period [get_property [get_clocks clk_core] period]

# PARTITION PORT BUDGETS
# The partition's constraints are run with stand-in commands that collect the -max
# input and output delay of each port pattern and the setup uncertainty.
set sandbox [interp create]
$sandbox eval {
    set budgets {}
    set uncertainty 0
    proc unknown {args} {}
    proc source {args} {}
    proc get_ports {patterns} { return $patterns }
    proc set_clock_uncertainty {args} {
        if {[lindex $args 0] eq "-setup"} { set ::uncertainty [lindex $args 1] }
    }
    proc record {side words} {
        set at [lsearch $words -max]
        if {$at < 0} return
        foreach pattern [lindex $words end] {
            lappend ::budgets [list $side $pattern [lindex $words $at+1]]
        }
    }
    proc set_input_delay {args} { record input $args }
    proc set_output_delay {args} { record output $args }
}
set channel [open $::env(PART_SDC)]
$sandbox eval [read $channel]
close $channel
set budgets [$sandbox eval {set budgets}]
set uncertainty [$sandbox eval {set uncertainty}]
interp delete $sandbox

# PORT PATHS OF THE CLUSTER
# The cluster's port delays count from the mean clock arrival of its registers, and
# flat that mean takes in the partitions' registers too. These paths are reported
# here and judged by the cluster's own sign-off, so they leave the verdict.
group_path -name cluster_ports -from [all_inputs -no_clocks]
group_path -name cluster_ports -to [all_outputs]
report_checks -path_group cluster_ports -path_delay min_max -group_path_count 10 -format end > $out_dir/ports_$corner.rpt
set port_slack {}
foreach delay {max min} {
    set paths [find_timing_paths -path_group cluster_ports -path_delay $delay]
    lappend port_slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
}
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# MEAN CLOCK ARRIVAL OF EACH COPY
set arrival_sum {}
set arrival_count {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set copy [lindex [split [get_full_name $pin] /] 0]
    if {$copy ni $copies || [get_property [get_property $pin instance] is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set sum [expr {[dict exists $arrival_sum $copy] ? [dict get $arrival_sum $copy] : 0.0}]
    dict set arrival_sum $copy [expr {$sum + ($early + $late) / 2.0}]
    dict incr arrival_count $copy
}

# Latest arrival, or earliest required time, at a pin over both edges; empty when untimed
proc pin_time {pin kind} {
    set times {}
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        if {$kind eq "arrival"} {
            lappend times $arrival
        } elseif {[string is double -strict $slack] && abs($slack) < 1e6} {
            lappend times [expr {$arrival + $slack}]
        }
    }
    if {![llength $times]} { return "" }
    if {$kind eq "arrival"} { return [tcl::mathfunc::max {*}$times] }
    tcl::mathfunc::min {*}$times
}

# BUDGET SLACK AT EVERY PARTITION PIN
# An input must arrive within its budget of the copy's mean clock arrival. An output
# must leave the outside part of its hop no more than its budget.
set report [open $out_dir/budgets_$corner.txt w]
puts $report [format "%-28s %-6s %8s %10s %10s" pin side budget used slack]
set crossing_pins {}
set group_worst {}
set group_pins {}
foreach copy $copies {
    set reference [expr {[dict get $arrival_sum $copy] / [dict get $arrival_count $copy]}]
    puts [format "%s %s mean clock arrival %.1f ps over %d registers" \
        $corner $copy $reference [dict get $arrival_count $copy]]
    foreach pin [get_pins $copy/*] {
        set name [string range [get_full_name $pin] [string length $copy/] end]
        set direction [get_property $pin direction]
        # Scan ports carry no data in this mode. Their paths stay among all paths.
        if {[get_property $pin is_clock] || [string match scan_* $name] || $name eq "test_mode"} continue
        lappend crossing_pins $pin
        foreach entry $budgets {
            lassign $entry side pattern budget
            if {$side ne $direction || ![string match $pattern $name]} continue
            set time [pin_time $pin [expr {$side eq "input" ? "arrival" : "required"}]]
            if {$time eq ""} break
            if {$side eq "input"} {
                set used [expr {$time - $reference}]
            } else {
                set used [expr {$period - $uncertainty - ($time - $reference)}]
            }
            set slack [expr {$budget - $used}]
            puts $report [format "%-28s %-6s %8.1f %10.1f %10.1f" [get_full_name $pin] $side $budget $used $slack]
            set group "$copy [lindex [split $name _] 0]_* $side"
            dict lappend group_pins $group $pin
            if {![dict exists $group_worst $group] || $slack < [lindex [dict get $group_worst $group] 0]} {
                dict set group_worst $group [list $slack $name $used $budget]
            }
            break
        }
    }
}
close $report

# SLACK OVER ALL PATHS, AND OVER THOSE ACROSS A PARTITION EDGE
proc worst_through {pins delay} {
    set paths [find_timing_paths -through $pins -path_delay $delay -sort_by_slack]
    if {![llength $paths]} { return {none {}} }
    set path [lindex $paths 0]
    list [get_property $path slack] \
        "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
set setup [worst_slack -max]
set hold [worst_slack -min]
lassign [worst_through $crossing_pins max] crossing_setup crossing_setup_path
lassign [worst_through $crossing_pins min] crossing_hold crossing_hold_path

report_checks -through $crossing_pins -path_delay min_max -group_path_count 20 -format end > $out_dir/crossing_$corner.rpt
report_checks -through $crossing_pins -path_delay min_max -fields {slew cap fanout} >> $out_dir/crossing_$corner.rpt
report_checks -path_delay min_max -group_path_count 10 -format end > $out_dir/all_$corner.rpt
report_checks -path_delay min_max -fields {slew cap fanout} >> $out_dir/all_$corner.rpt

# VERDICT
proc format_slack {value} {
    expr {[string is double -strict $value] ? [format "%.1f ps" $value] : $value}
}
set budget_slack ""
dict for {group worst} $group_worst {
    lassign $worst slack name used budget
    set hop_setup [lindex [worst_through [dict get $group_pins $group] max] 0]
    set hop_hold [lindex [worst_through [dict get $group_pins $group] min] 0]
    puts [format "%s %-22s budget %5.1f ps, used %6.1f ps, slack %6.1f ps at %-14s hop setup %s, hold %s" \
        $corner $group $budget $used $slack $name [format_slack $hop_setup] [format_slack $hop_hold]]
    if {$budget_slack eq "" || $slack < $budget_slack} { set budget_slack $slack }
}
puts "$corner setup [format_slack $setup], hold [format_slack $hold] over all paths inside the cluster"
puts "$corner setup [format_slack $crossing_setup], hold [format_slack $crossing_hold] over paths across\
    a partition edge ([llength $crossing_pins] pins)"
puts "$corner worst crossing setup path: $crossing_setup_path"
puts "$corner worst crossing hold path: $crossing_hold_path"
puts "$corner setup [format_slack [lindex $port_slack 0]], hold [format_slack [lindex $port_slack 1]] at the cluster's ports (not judged here)"

set misses {}
foreach {label value} [list setup $setup hold $hold "crossing setup" $crossing_setup \
        "crossing hold" $crossing_hold "port budget" $budget_slack] {
    if {![string is double -strict $value]} {
        lappend misses "$label (not measured)"
    } elseif {$value < 0} {
        lappend misses $label
    }
}
if {[llength $misses]} {
    puts "FAIL: $corner negative slack in [join $misses {, }]"
    exit 1
}
puts "PASS: $corner flat timing meets the partition port budgets"
