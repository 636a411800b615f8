set corner $::env(CORNER)
set mode $::env(MODE)
set run "$corner $mode"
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
# The partition's constraints are run with stand-in commands that collect the
# maximum and minimum input and output delay of each port pattern and the clock
# uncertainties. A later command on a pattern replaces an earlier one, as in SDC.
set sandbox [interp create]
$sandbox eval {
    set budgets {}
    set clock_ports {}
    set uncertainty {setup 0 hold 0}
    proc unknown {args} {}
    proc source {args} {}
    proc get_ports {patterns} { return $patterns }
    proc all_inputs {args} { return * }
    proc all_outputs {args} { return * }
    proc create_clock {args} { lappend ::clock_ports {*}[lindex $args end] }
    proc set_clock_uncertainty {args} {
        dict set ::uncertainty [string range [lindex $args 0] 1 end] [lindex $args 1]
    }
    proc record {side words} {
        foreach limit {max min} {
            set at [lsearch $words -$limit]
            if {$at < 0} continue
            foreach pattern [lindex $words end] {
                dict set ::budgets [list $side $pattern] $limit [lindex $words $at+1]
            }
        }
    }
    proc set_input_delay {args} { record input $args }
    proc set_output_delay {args} { record output $args }
}
set channel [open $::env(PART_SDC)]
$sandbox eval [read $channel]
close $channel
set budgets [$sandbox eval {set budgets}]
set clock_ports [$sandbox eval {set clock_ports}]
set setup_uncertainty [dict get [$sandbox eval {set uncertainty}] setup]
set hold_uncertainty [dict get [$sandbox eval {set uncertainty}] hold]
interp delete $sandbox

# PORT PATHS OF THE CLUSTER
# The cluster's port delays count from the mean clock arrival of its registers, and
# flat that mean takes in the partitions' registers too. These paths are reported
# here and judged by the cluster's own sign-off, so they leave the verdict.
group_path -name cluster_ports -from [all_inputs -no_clocks]
group_path -name cluster_ports -to [all_outputs]
report_checks -path_group cluster_ports -path_delay min_max -group_path_count 10 -format end > $out_dir/ports_${corner}_$mode.rpt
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

# Latest arrival and earliest required time of a pin for setup, earliest arrival and
# latest required time for hold, over both edges; empty where untimed
proc pin_time {pin limit kind} {
    set times {}
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${limit}_$edge]
        set slack [get_property $pin slack_${limit}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        if {$kind eq "arrival"} {
            lappend times $arrival
        } elseif {[string is double -strict $slack] && abs($slack) < 1e6} {
            lappend times [expr {$limit eq "max" ? $arrival + $slack : $arrival - $slack}]
        }
    }
    if {![llength $times]} { return "" }
    if {($limit eq "max") == ($kind eq "arrival")} { return [tcl::mathfunc::max {*}$times] }
    tcl::mathfunc::min {*}$times
}

# BUDGET SLACK AT EVERY PARTITION PIN
# An input must arrive no later than its maximum budget and no earlier than its
# minimum budget after the copy's mean clock arrival. An output must leave the
# outside no more than its maximum budget of the period, and the outside must add
# at least its minimum budget to the hold path. The inside is judged against the
# same budgets, as it stands here with the pin's real load and the whole clock path.
set report [open $out_dir/budgets_${corner}_$mode.txt w]
puts $report [format "%-28s %-6s %-3s %-7s %8s %10s %10s" pin side lim part budget used slack]

# Each pin's window for its budgets, from both sides: what the outside takes and
# what the inside leaves, as delays outside the pin after the copy's mean clock
# arrival. A maximum budget must lie between outside_max and inside_max, a minimum
# budget between inside_min and outside_min.
set windows [open $out_dir/pins_${corner}_$mode.tsv w]
puts $windows [join {copy port direction outside_max inside_max inside_min outside_min} \t]
set crossing_pins {}
set group_worst {}
set group_pins {}
foreach copy $copies {
    set reference [expr {[dict get $arrival_sum $copy] / [dict get $arrival_count $copy]}]
    puts [format "%s %s mean clock arrival %.1f ps over %d registers" \
        $run $copy $reference [dict get $arrival_count $copy]]
    foreach pin [get_pins $copy/*] {
        set name [string range [get_full_name $pin] [string length $copy/] end]
        set direction [get_property $pin direction]
        if {[get_property $pin is_clock] || $name in $clock_ports || $name eq "test_mode"} continue
        # Scan ports carry no data in func. Their paths stay among all paths.
        if {$mode eq "func" && [string match scan_* $name]} continue
        # A later command sets only the limits it names, as in SDC. Bit names are
        # listed as they are, and their brackets are no glob class.
        set matched {}
        dict for {key limits} $budgets {
            lassign $key side pattern
            if {$side eq $direction && ($pattern eq $name || [string match $pattern $name])} {
                set matched [dict merge $matched $limits]
            }
        }
        if {![dict size $matched]} continue
        lappend crossing_pins $pin

        if {$direction eq "input"} {
            set window [list [pin_time $pin max arrival] [pin_time $pin max required] \
                [pin_time $pin min required] [pin_time $pin min arrival]]
            set window [lmap time $window { expr {$time eq "" ? "" : $time - $reference} }]
        } else {
            lassign [list [pin_time $pin max required] [pin_time $pin max arrival] \
                [pin_time $pin min arrival] [pin_time $pin min required]] outside_max inside_max inside_min outside_min
            set window {}
            foreach time [list $outside_max $inside_max] {
                lappend window [expr {$time eq "" ? "" : $period - $setup_uncertainty - ($time - $reference)}]
            }
            foreach time [list $inside_min $outside_min] {
                lappend window [expr {$time eq "" ? "" : $reference + $hold_uncertainty - $time}]
            }
        }
        puts $windows [join [list $copy $name $direction {*}[lmap time $window { \
            expr {$time eq "" ? "-" : [format %.1f $time]} }]] \t]

        set group "$copy [lindex [split $name _] 0]_* $direction"
        dict lappend group_pins $group $pin
        lassign $window outside_max inside_max inside_min outside_min
        dict for {limit budget} $matched {
            foreach side {outside inside} {
                set used [set ${side}_$limit]
                if {$used eq ""} continue
                set slack [expr {($limit eq "max") == ($side eq "outside") ? $budget - $used : $used - $budget}]
                puts $report [format "%-28s %-6s %-3s %-7s %8.1f %10.1f %10.1f" [get_full_name $pin] $direction $limit $side $budget $used $slack]
                set key "$group $limit $side"
                if {![dict exists $group_worst $key] || $slack < [lindex [dict get $group_worst $key] 0]} {
                    dict set group_worst $key [list $slack $name $used $budget]
                }
            }
        }
    }
}
close $report
close $windows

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

report_checks -through $crossing_pins -path_delay min_max -group_path_count 20 -format end > $out_dir/crossing_${corner}_$mode.rpt
report_checks -through $crossing_pins -path_delay min_max -fields {slew cap fanout} >> $out_dir/crossing_${corner}_$mode.rpt
report_checks -path_delay min_max -group_path_count 10 -format end > $out_dir/all_${corner}_$mode.rpt
report_checks -path_delay min_max -fields {slew cap fanout} >> $out_dir/all_${corner}_$mode.rpt

# BUS HOPS
# Each hop runs from the registers of one station to those of the next. Data,
# valid and last run forward, the registered ready back.
set hops {
    dsp0 1 u_dsp_reg0.*              u_dsp_station0.*
    dsp0 2 u_dsp_station0.*          u_part0/u_dsp_port.*
    dsp1 1 u_dsp_reg1.*              u_part0/u_ft_station.*
    dsp1 2 u_part0/u_ft_station.*    u_part1/u_dsp_port.*
    dsp2 1 u_dsp_reg2.*              u_dsp_station2.*
    dsp2 2 u_dsp_station2.*          u_part2/u_dsp_port.*
    dsp3 1 u_dsp_reg3.*              u_part2/u_ft_station.*
    dsp3 2 u_part2/u_ft_station.*    u_part3/u_dsp_port.*
    ret0 1 u_part0/u_ret_port.*      u_part1/u_ft_station.*
    ret0 2 u_part1/u_ft_station.*    u_ret_reg0.*
    ret1 1 u_part1/u_ret_port.*      u_ret_station1.*
    ret1 2 u_ret_station1.*          u_ret_reg1.*
    ret2 1 u_part2/u_ret_port.*      u_part3/u_ft_station.*
    ret2 2 u_part3/u_ft_station.*    u_ret_reg2.*
    ret3 1 u_part3/u_ret_port.*      u_ret_station3.*
    ret3 2 u_ret_station3.*          u_ret_reg3.*
}

# Worst path between two register groups, ending at a data input (the scan
# chains also join the groups, through their scan inputs): slack, delay from the
# launching register's clock pin (its rising clock arrival, early for hold and late
# for setup), and the two ends; dashes where no path is timed
proc hop_path {from to delay} {
    set paths [find_timing_paths -from [get_cells $from] -to [get_pins $to/D] -path_delay $delay -sort_by_slack]
    if {![llength $paths]} { return {- - - -} }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set launch [get_property [get_pins [get_full_name [get_property $start instance]]/CLK] arrival_${delay}_rise]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    list [format %.1f [get_property $path slack]] [format %.1f [expr {$arrival - $launch}]] \
        [get_full_name $start] [get_full_name [get_property $path endpoint]]
}

set hop_table [open $out_dir/hops_${corner}_$mode.tsv w]
puts $hop_table [join {bus hop direction setup_slack max_delay hold_slack min_delay setup_from setup_to} \t]
foreach {bus hop sender receiver} $hops {
    foreach {direction from to} [list data $sender $receiver ready $receiver $sender] {
        lassign [hop_path $from $to max] setup_slack max_delay setup_from setup_to
        lassign [hop_path $from $to min] hold_slack min_delay
        puts $hop_table [join [list $bus $hop $direction $setup_slack $max_delay $hold_slack $min_delay $setup_from $setup_to] \t]
    }
}
close $hop_table

# VERDICT
proc format_slack {value} {
    expr {[string is double -strict $value] ? [format "%.1f ps" $value] : $value}
}
set budget_slack {outside "" inside ""}
foreach key [lsort [dict keys $group_worst]] {
    lassign [dict get $group_worst $key] slack name used budget
    puts [format "%s %-34s budget %6.1f ps, used %7.1f ps, slack %7.1f ps at %s" \
        $run $key $budget $used $slack $name]
    set side [lindex $key end]
    if {[dict get $budget_slack $side] eq "" || $slack < [dict get $budget_slack $side]} {
        dict set budget_slack $side $slack
    }
}
puts "$run setup [format_slack $setup], hold [format_slack $hold] over all paths inside the cluster"
puts "$run setup [format_slack $crossing_setup], hold [format_slack $crossing_hold] over paths across\
    a partition edge ([llength $crossing_pins] pins)"
puts "$run worst crossing setup path: $crossing_setup_path"
puts "$run worst crossing hold path: $crossing_hold_path"
puts "$run setup [format_slack [lindex $port_slack 0]], hold [format_slack [lindex $port_slack 1]] at the cluster's ports (not judged here)"

set misses {}
foreach {label value} [list setup $setup hold $hold "crossing setup" $crossing_setup \
        "crossing hold" $crossing_hold "port budget outside" [dict get $budget_slack outside] \
        "port budget inside" [dict get $budget_slack inside]] {
    if {![string is double -strict $value]} {
        lappend misses "$label (not measured)"
    } elseif {$value < 0} {
        lappend misses $label
    }
}
if {[llength $misses]} {
    puts "FAIL: $run negative slack in [join $misses {, }]"
    exit 1
}
puts "PASS: $run flat timing meets the partition port budgets"
