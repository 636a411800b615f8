# Cells on the routed design's failing setup paths take their twin of the ECO
# flavour (VT_SWAP_TO, SL in ASAP7) in place. The twins share the footprint and
# pins, so no wire moves, and the extraction read before stays valid.
# Clock buffers and clock gates keep their flavour, so that the tree's balance
# and the hold it was built for stay as they are, and cells kept from repair
# are left alone.

set block [ord::get_db_block]
set swap_to $::env(VT_SWAP_TO)
set share_limit $::env(VT_SWAP_SHARE)
set swap_rounds $::env(VT_SWAP_ROUNDS)
set path_count $::env(VT_SWAP_PATHS)

proc vt_twin {master_name swap_to} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem flavour]} {
        return ""
    }
    if {$flavour eq $swap_to} {
        return ""
    }
    return $stem$swap_to
}

proc vt_dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        if {[$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [string match ICG* [[$inst getMaster] getName]]
}

# CELL COUNT
set standard_cells 0
set swapped_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr standard_cells
    if {[string match *_ASAP7_75t_$swap_to [$master getName]]} {
        incr swapped_cells
    }
}
set swap_budget [expr {int($share_limit * $standard_cells) - $swapped_cells}]
puts [format "vt swap: %d cells, %d already %s, room for %d more" $standard_cells $swapped_cells $swap_to $swap_budget]

# ROUNDS
for {set round 1} {$round <= $swap_rounds && $swap_budget > 0} {incr round} {
    set before_wns [worst_slack -max]
    set before_tns [total_negative_slack -max]
    if {$before_wns >= 0} break

    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count \
                          -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            set sta_inst [$pin instance]
            set inst_name [get_full_name $sta_inst]
            if {$inst_name eq ""} continue
            dict set candidates $inst_name $sta_inst
        }
    }

    set round_count 0
    dict for {inst_name sta_inst} $candidates {
        if {$swap_budget <= 0} break
        set inst [sta::sta_to_db_inst $sta_inst]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [drives_clock $inst]} continue
        set twin [vt_twin [[$inst getMaster] getName] $swap_to]
        if {$twin eq "" || [vt_dont_use $twin]} continue
        set twin_cell [get_lib_cells -quiet */$twin]
        if {[llength $twin_cell] == 0} continue
        replace_cell $sta_inst [lindex $twin_cell 0]
        incr round_count
        incr swap_budget -1
    }

    set after_wns [worst_slack -max]
    set after_tns [total_negative_slack -max]
    puts [format "vt swap round %d: %d cells, wns %.1f to %.1f, tns %.1f to %.1f" \
              $round $round_count $before_wns $after_wns $before_tns $after_tns]
    if {$round_count == 0} break
}
