source $::env(COMMON_FLOW)/clock_report.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set root_net [$block findNet clk_core]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set spine_x [expr {($::env(SPINE_X0) + $::env(SPINE_X1)) / 2.0}]

# REGISTER TREE ROOTS
set register_roots {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend register_roots [sta::db_to_sta_pin $iterm]
    }
}

# PARTITION TRUNK
# The four partition clock pins get a branch of their own from the port, built
# with the strongest buffers. No cell is named like a net, because a Verilog
# reader takes a cell and a wire of one name for a clash.
set trunk_buffers $::env(CTS_TRUNK_BUF_LIST)
set trunk_root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $trunk_buffers 0]] clock_trunk_root]
$trunk_root setLocation [expr {round($spine_x * $dbu)}] [expr {round(($port_y + 2.0) * $dbu)}]
$trunk_root setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
[$trunk_root findITerm A] connect $root_net
[$trunk_root findITerm Y] connect $trunk_net
foreach iterm $::partition_clock_pins {
    $iterm connect $trunk_net
}
clock_tree_synthesis -clk_nets clock_trunk -buf_list $trunk_buffers -no_timing
estimate_parasitics -placement

# BALANCE
# A partition's own registers sit at the trunk arrival at its pin plus the
# insertion that its views give for the clock pin, and the top's registers
# that face the partitions must be clocked in step with them. The earlier of
# the two trees gets delay at its root, one buffer at a time, kept only while
# it brings the worse of the slow and fast corners closer.
set facing_pins {}
foreach name [block_facing_registers] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend facing_pins [sta::db_to_sta_pin $iterm]
        }
    }
}

proc tree_gaps {facing_pins} {
    set late {}
    set early {}
    foreach entry [block_clock_pins clk_core] {
        lassign $entry name late_pin late_inside early_pin early_inside
        lappend late [expr {$late_pin + $late_inside}]
        lappend early [expr {$early_pin + $early_inside}]
    }
    set facing_late [lmap pin $facing_pins {get_property $pin arrival_max_rise}]
    set facing_early [lmap pin $facing_pins {get_property $pin arrival_min_rise}]
    return [list [expr {[lindex [group_figures $late] 2] - [lindex [group_figures $facing_late] 2]}] \
        [expr {[lindex [group_figures $early] 2] - [lindex [group_figures $facing_early] 2]}]]
}

# A delay buffer that brings neither corner closer is taken out again: its
# loads go back to its input net, and the buffer and its output net are removed.
proc remove_delay_buffer {block name_before} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match "${name_before}*" $name] && $name ni $::delay_buffers} {
            set input_net [[$inst findITerm A] getNet]
            set output_net [[$inst findITerm Y] getNet]
            foreach iterm [$output_net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
        }
    }
}

set delay_buffer $::env(CTS_DELAY_BUFFER)
set ::delay_buffers {}
set count 0
lassign [tree_gaps $facing_pins] late_gap early_gap
while {$count < 40} {
    if {$late_gap > 0} {
        set loads $register_roots
        set name clock_register_delay
    } else {
        set loads [get_pins clock_trunk_root/A]
        set name clock_trunk_delay
    }
    insert_buffer -buffer_cell $delay_buffer -load_pins $loads -location [list $spine_x [expr {$port_y + 6.0}]] \
        -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
    lassign [tree_gaps $facing_pins] late_next early_next
    if {max(abs($late_next), abs($early_next)) >= max(abs($late_gap), abs($early_gap))} {
        remove_delay_buffer $block $name
        estimate_parasitics -placement
        break
    }
    foreach inst [$block getInsts] {
        if {[string match "${name}*" [$inst getName]]} {
            lappend ::delay_buffers [$inst getName]
        }
    }
    set ::delay_buffers [lsort -unique $::delay_buffers]
    set late_gap $late_next
    set early_gap $early_next
    incr count
}
puts [format "clock tree: %d delay buffers, partition registers %+.1f ps late and %+.1f ps early against the facing registers" \
    $count $late_gap $early_gap]

detailed_placement

# REPAIR AND REPORT
source $::env(COMMON_FLOW)/post_cts.tcl
clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt
puts [format "hold at cts: wns %.1f ps" [worst_slack -min]]
