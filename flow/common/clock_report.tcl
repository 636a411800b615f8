# BLOCK VIEWS
# A hardened block's own tree is read from the clock-tree-path arcs of its
# clock pin in its Liberty views, at the slew that the pin sees.
proc view_table {text name} {
    set start [string first "lu_table_template($name)" $text]
    if {$start < 0 || ![regexp {index_1\("([^"]*)"\)} [string range $text $start [expr {$start + 400}]] -> index]} {
        return {}
    }
    return [split $index ,]
}

proc view_clock_insertion {lib_file cell_name clock_pin} {
    if {$lib_file eq ""} {
        return {}
    }
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set start [string first "cell (\"$cell_name\")" $text]
    if {$start < 0} {
        set start [string first "cell ($cell_name)" $text]
    }
    if {$start < 0} {
        return {}
    }
    set start [string first "pin(\"$clock_pin\")" $text $start]
    set stop [string first "    pin(" $text [expr {$start + 1}]]
    set pin_text [string range $text $start $stop]
    set found {}
    foreach side {min max} {
        set at [string first "timing_type : ${side}_clock_tree_path" $pin_text]
        if {$at < 0} continue
        if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} [string range $pin_text $at end] -> template values]} continue
        dict set found $side [list [view_table $text $template] [split $values ,]]
    }
    return $found
}

proc table_at {table slew} {
    lassign $table index values
    if {[llength $index] < 2} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last} {incr i} {
        if {$slew < [lindex $index [expr {$i + 1}]]} break
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc block_view_file {master_name variable} {
    if {![info exists ::env($variable)]} {
        return {}
    }
    foreach file $::env($variable) {
        if {[string match "*/${master_name}_*.lib" $file]} {
            return $file
        }
    }
    return {}
}

# Clock pins of the hardened blocks: the pin name, then the late arrival at the
# pin and the block's own insertion from the slow view, then the early arrival
# and the block's insertion from the fast view (the slow view's shortest if no
# fast view is loaded).
proc block_clock_pins {clock_name} {
    set found {}
    set views {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set master_name [$master getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            set pin [sta::db_to_sta_pin $iterm]
            if {![get_property $pin is_clock]} continue
            set pin_name [[$iterm getMTerm] getName]
            if {![dict exists $views $master_name $pin_name]} {
                set late [view_clock_insertion [block_view_file $master_name SLOW_LIB_FILES] $master_name $pin_name]
                set early [view_clock_insertion [block_view_file $master_name FAST_LIB_FILES] $master_name $pin_name]
                if {![dict exists $early min]} {
                    set early $late
                }
                dict set views $master_name $pin_name [list $late $early]
            }
            lassign [dict get $views $master_name $pin_name] late early
            set late_pin [get_property $pin arrival_max_rise]
            set early_pin [get_property $pin arrival_min_rise]
            set late_inside 0.0
            set early_inside 0.0
            if {[dict exists $late max]} {
                set late_inside [table_at [dict get $late max] [get_property $pin slew_max]]
            } else {
                utl::error FLW 161 "[$inst getName]/$pin_name has no max_clock_tree_path in a slow view of SLOW_LIB_FILES"
            }
            if {[dict exists $early min]} {
                set early_inside [table_at [dict get $early min] [get_property $pin slew_min]]
            }
            lappend found [list [$inst getName]/$pin_name $late_pin $late_inside $early_pin $early_inside]
        }
    }
    return $found
}

# SINK GROUPS
# Database names, which keep the escapes that the timer's names drop
proc registers_of {pins} {
    set names {}
    foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        lappend names [$inst getName]
    }
    return [lsort -unique $names]
}

proc port_registers {in_patterns out_patterns} {
    set sinks {}
    set ports [get_ports -quiet $in_patterns]
    if {[llength $ports]} {
        lappend sinks {*}[get_fanout -from $ports -endpoints_only]
    }
    set ports [get_ports -quiet $out_patterns]
    if {[llength $ports]} {
        lappend sinks {*}[get_fanin -to $ports -startpoints_only]
    }
    return [registers_of $sinks]
}

# Registers that drive or capture a block's data pins. Scan, reset and mode
# pins are left out, since they run at the shift clock or are static.
proc block_facing_registers {} {
    set inputs {}
    set outputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
            if {[regexp {^(clk|rst|scan|test_mode)} $name]} continue
            if {[$iterm getNet] eq "NULL"} continue
            set pin [sta::db_to_sta_pin $iterm]
            if {[get_property $pin is_clock]} continue
            if {[$iterm isInputSignal]} {
                lappend inputs $pin
            } else {
                lappend outputs $pin
            }
        }
    }
    set sinks {}
    if {[llength $inputs]} {
        lappend sinks {*}[get_fanin -to $inputs -startpoints_only]
    }
    if {[llength $outputs]} {
        lappend sinks {*}[get_fanout -from $outputs -endpoints_only]
    }
    return [registers_of $sinks]
}

proc group_figures {arrivals} {
    set count [llength $arrivals]
    if {$count == 0} {
        return [list 0 0 0 0]
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    return [list $count [lindex $sorted 0] $mean [lindex $sorted end]]
}

# REPORT
proc clock_report {{out_file ""}} {
    set clock_name clk_core
    set period [get_property [get_clocks $clock_name] period]
    set lines {}

    # Register clock pins of the top, by database name
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        dict set late [$inst getName] [get_property $pin arrival_max_rise]
        dict set early [$inst getName] [get_property $pin arrival_min_rise]
    }

    # Hardened blocks
    set pin_late {}
    set block_late {}
    set block_early {}
    lappend lines [format "%-20s %8s %8s %10s %8s %8s %10s" "block clock pin" "pin" "inside" "registers" \
        "pin" "inside" "registers"]
    lappend lines [format "%-20s %28s %28s" "" "late (slow view)" "early (fast view)"]
    foreach block [block_clock_pins $clock_name] {
        lassign $block name late_pin late_inside early_pin early_inside
        lappend pin_late $late_pin
        lappend block_late [expr {$late_pin + $late_inside}]
        lappend block_early [expr {$early_pin + $early_inside}]
        lappend lines [format "%-20s %8.1f %8.1f %10.1f %8.1f %8.1f %10.1f" $name $late_pin $late_inside \
            [expr {$late_pin + $late_inside}] $early_pin $early_inside [expr {$early_pin + $early_inside}]]
    }

    # Groups, each register in the first group that takes it
    set groups [list \
        "input port" [port_registers {s_axis_*} {s_axis_tready}] \
        "output port" [port_registers {m0_axis_tready m1_axis_tready} {m0_axis_* m1_axis_*}] \
        "partition facing" [block_facing_registers] \
        "scan ports" [port_registers {scan_in*} {scan_out*}]]
    set taken {}
    set rows {}
    foreach {label members} $groups {
        set names {}
        foreach name $members {
            if {![dict exists $late $name] || [dict exists $taken $name]} continue
            dict set taken $name 1
            lappend names $name
        }
        lappend rows $label $names
    }
    set names {}
    foreach name [dict keys $late] {
        if {![dict exists $taken $name]} {
            lappend names $name
        }
    }
    lappend rows "other" $names
    lappend rows "all top registers" [dict keys $late]

    lappend lines ""
    lappend lines [format "%-22s %7s %8s %8s %8s %8s %8s %10s" group count min mean max spread early aim]
    lassign [group_figures $pin_late] count low mean high
    lappend lines [format "%-22s %7d %8.1f %8.1f %8.1f %8.1f %8s %10s" "partition clock pins" $count $low $mean $high \
        [expr {$high - $low}] "" "equal"]
    lassign [group_figures $block_late] count low mean high
    set block_mean $mean
    set block_early_mean [lindex [group_figures $block_early] 2]
    lappend lines [format "%-22s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %10s" "partition registers" $count $low $mean \
        $high [expr {$high - $low}] $block_early_mean "facing"]
    foreach {label names} $rows {
        set figures [group_figures [lmap name $names {dict get $late $name}]]
        lassign $figures count low mean high
        dict set means $label $mean
        if {$count == 0} {
            lappend lines [format "%-22s %7d" $label 0]
            continue
        }
        set early_mean [lindex [group_figures [lmap name $names {dict get $early $name}]] 2]
        dict set early_means $label $early_mean
        set budget ""
        if {$label in {"input port" "output port"}} {
            set budget "mean"
        } elseif {$label eq "partition facing"} {
            set budget "partitions"
        }
        lappend lines [format "%-22s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %10s" $label $count $low $mean $high \
            [expr {$high - $low}] $early_mean $budget]
    }

    # Balance and port offsets
    set all_mean [dict get $means "all top registers"]
    lappend lines ""
    lappend lines [format "partition registers after the partition-facing ones: %+.1f ps late, %+.1f ps early" \
        [expr {$block_mean - [dict get $means "partition facing"]}] \
        [expr {$block_early_mean - [dict get $early_means "partition facing"]}]]
    set worst 0.0
    foreach label {"input port" "output port" "scan ports"} {
        foreach name [dict get $rows $label] {
            set worst [expr {max($worst, abs([dict get $late $name] - $all_mean))}]
        }
    }
    lappend lines [format "port registers at most %.1f ps from the mean of all registers (limit %.1f ps)" \
        $worst [expr {max(0.05 * $period, 30.0)}]]

    foreach line $lines {
        puts $line
    }
    if {$out_file ne ""} {
        set handle [open $out_file w]
        puts $handle [join $lines \n]
        close $handle
    }
}
