set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# DESIGN
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
link_design balsam_part
read_spef $::env(PART_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]

# ZERO BUDGETS
# Every bus port is given zero delay outside, maximum and minimum, against the same
# mean clock arrival as its own constraints. A port's setup slack is then the
# largest maximum budget that the inside leaves, and its hold slack, negated, the
# smallest minimum budget.
set core [at_mean_arrival clk_core]
set patterns {dsp_* fti_* ret_* fto_*}
set bus_inputs [get_ports -quiet $patterns -filter "direction == input"]
set bus_outputs [get_ports -quiet $patterns -filter "direction == output"]
set_input_delay {*}$core -max 0 $bus_inputs
set_input_delay {*}$core -min 0 $bus_inputs
set_output_delay {*}$core -max 0 $bus_outputs
set_output_delay {*}$core -min 0 $bus_outputs

# SLACK AT EACH PORT
proc port_slack {port limit} {
    set values {}
    foreach edge {rise fall} {
        set slack [get_property $port slack_${limit}_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e6} { lappend values $slack }
    }
    expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}
}

set table [open $out_dir/inside_${corner}_$mode.tsv w]
puts $table [join {port direction inside_max inside_min} \t]
set timed 0
foreach port [concat $bus_inputs $bus_outputs] {
    set setup [port_slack $port max]
    set hold [port_slack $port min]
    set inside_min [expr {$hold eq "-" ? "-" : [format %.1f [expr {-$hold}]]}]
    puts $table [join [list [get_full_name $port] [get_property $port direction] $setup $inside_min] \t]
    if {$setup ne "-"} { incr timed }
}
close $table
puts "$corner $mode inside of the partition at [llength $bus_inputs] bus inputs and [llength $bus_outputs] bus outputs, $timed timed"
puts "$corner $mode setup [format %.1f [worst_slack -max]], hold [format %.1f [worst_slack -min]] over all paths with zero bus budgets"
