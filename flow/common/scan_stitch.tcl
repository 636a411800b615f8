# Stitch the scan flops into chains by location after global placement, and
# give scan_en a buffer tree of its own that follows the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chain_count $::env(SCAN_CHAINS)

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Net that an input port drives, past the port buffer if there is one.
proc port_input_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set out [output_of [[lindex $loads 0] getInst]]
        if {[$out getNet] eq "NULL"} {
            $out connect [odb::dbNet_create [ord::get_db_block] ${name}_buffered]
        }
        return [$out getNet]
    }
    return $net
}

# Hang an output port, or the buffer chain in front of it, on a new driver net.
# Synthesis left scan outputs tied low, so the tie cell goes. A port that had
# no buffer in front of it gets one beside its pin.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set sink_net [$bterm getNet]
    set sink NULL
    while {1} {
        set driver [driver_of $sink_net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set sink [input_of [$driver getInst]]
        set sink_net [$sink getNet]
    }
    if {$sink eq "NULL"} {
        set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] \
            [string map {[ _ ] {}} $name]_port_buffer]
        set port_net [odb::dbNet_create [ord::get_db_block] [string map {[ _ ] {}} $name]_port_net]
        [input_of $buffer] connect $net
        [output_of $buffer] connect $port_net
        $bterm disconnect
        $bterm connect $port_net
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        place_near $buffer [list [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
            [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
    } else {
        $sink disconnect
        $sink connect $net
    }
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        if {[llength [$sink_net getITerms]] == 1 && [llength [$sink_net getBTerms]] == 0} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $sink_net
        }
    }
}

proc net_of_output {iterm name} {
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$iterm getNet]
}

proc place_near {inst points} {
    set x 0
    set y 0
    foreach point $points {
        lassign $point px py
        incr x $px
        incr y $py
    }
    set count [llength $points]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
    global clock_of_net
    set name [$net getName]
    if {[info exists clock_of_net($name)]} {
        return $clock_of_net($name)
    }
    set port none
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
        set port [[lindex $bterms 0] getName]
    } else {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set port [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set port [clock_port [[input_of $inst] getNet]]
            }
        }
    }
    set clock_of_net($name) $port
    return $port
}

# SCAN FLOPS
# Synchronizer stages stay off the chains even if a swap made them scan flops,
# so that no chain starts or ends on one.
set keep_plain $::env(SCAN_KEEP_PLAIN)
set flops_by_clock [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    if {[regexp $keep_plain [$inst getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq "none"} {
        utl::error FLW 42 "no clock port found behind [$inst getName]/CLK"
    }
    lassign [$inst getLocation] x y
    dict lappend flops_by_clock $clock [list $x $y $inst]
    incr flop_count
}
if {$flop_count < $chain_count} {
    utl::error FLW 41 "only $flop_count scan flops for $chain_count chains"
}

# CHAINS BY CLOCK
# A chain never mixes clocks. The clocks take the chains in the order of
# SCAN_CHAIN_CLOCKS, which the scan port constraints follow. Each clock gets at
# least one chain, and the first takes what its share leaves over.
foreach clock [dict keys $flops_by_clock] {
    if {$clock ni $::env(SCAN_CHAIN_CLOCKS)} {
        utl::error FLW 43 "scan flops on $clock, which SCAN_CHAIN_CLOCKS does not list"
    }
}
set clocks {}
foreach clock $::env(SCAN_CHAIN_CLOCKS) {
    if {[dict exists $flops_by_clock $clock]} {
        lappend clocks $clock
    }
}
if {[llength $clocks] > $chain_count} {
    utl::error FLW 44 "[llength $clocks] clocks for $chain_count chains"
}
set chains_by_clock [dict create]
set spare [expr {$chain_count - [llength $clocks]}]
set left $spare
foreach clock [lrange $clocks 1 end] {
    set extra [expr {int(double($spare) * [llength [dict get $flops_by_clock $clock]] / $flop_count)}]
    dict set chains_by_clock $clock [expr {1 + $extra}]
    set left [expr {$left - $extra}]
}
dict set chains_by_clock [lindex $clocks 0] [expr {1 + $left}]

# REGIONS
# Within one clock, columns of equal flop count, then rows of equal count in
# each column, one chain to a region. Each region is walked in serpentine rows
# 5.4 um high.
set chains {}
set chain_clocks {}
foreach clock $clocks {
    set clock_flops [dict get $flops_by_clock $clock]
    set clock_chains [dict get $chains_by_clock $clock]
    set clock_flop_count [llength $clock_flops]
    set columns [expr {max(1, int(sqrt($clock_chains)))}]
    set by_x [lsort -integer -index 0 $clock_flops]
    set start 0
    set chains_left $clock_chains
    for {set column 0} {$column < $columns} {incr column} {
        set column_chains [expr {$chains_left / ($columns - $column)}]
        set end [expr {$start + round(double($clock_flop_count - $start) * $column_chains / $chains_left)}]
        set by_y [lsort -integer -index 1 [lrange $by_x $start [expr {$end - 1}]]]
        set column_start 0
        set column_size [llength $by_y]
        for {set row 0} {$row < $column_chains} {incr row} {
            set row_end [expr {round(double($column_size) * ($row + 1) / $column_chains)}]
            set region [lrange $by_y $column_start [expr {$row_end - 1}]]
            set band [expr {round(5.4 * $dbu)}]
            set keyed {}
            foreach flop $region {
                lassign $flop x y
                set line [expr {$y / $band}]
                lappend keyed [list $line [expr {$line % 2 ? -$x : $x}] [lindex $flop 2]]
            }
            set keyed [lsort -integer -index 1 $keyed]
            set keyed [lsort -integer -index 0 $keyed]
            lappend chains [lmap entry $keyed {lindex $entry 2}]
            lappend chain_clocks $clock
            set column_start $row_end
        }
        set chains_left [expr {$chains_left - $column_chains}]
        set start $end
    }
}

# STITCH
# SDFH has only QN, so every link inverts. The shift test counts the
# inversions from its own chain listing.
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    set previous [port_input_net scan_in\[$index\]]
    set position 0
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [net_of_output [$inst findITerm QN] [$inst getName]_qn]
        puts $listing "$index $position [$inst getName] [lindex $chain_clocks $index]"
        incr position
    }
    drive_port scan_out\[$index\] $previous
    incr index
}
close $listing

# SCAN ENABLE TREE
# One leaf buffer for each run of 24 flops along a chain and one trunk buffer
# for each chain, placed at the centre of what they drive. The test enables of
# the clock gates get leaves and a trunk of their own. Both kinds are kept from
# timing repair, which would otherwise fold the leaves back into one net.
set enable_net [port_input_net scan_en]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
set leaf_size 24

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend gates [list $x $y $inst]
    }
}
# The clock gates are walked in serpentine columns 32.4 um wide, so that each
# leaf drives a compact group. Sorted by x alone, a group of 24 ran the height of
# the partition and its test enables slewed at 0.64 ns.
set gate_band [expr {round(32.4 * $dbu)}]
set keyed {}
foreach entry $gates {
    lassign $entry x y inst
    set column [expr {$x / $gate_band}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
}
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]
set gate_order [lmap entry $keyed {lindex $entry 2}]
set trunks $chains
if {[llength $gate_order] > 0} {
    lappend trunks $gate_order
}

set old_nets {}
set leaves 0
set index 0
foreach sinks $trunks {
    set trunk [odb::dbInst_create $block $trunk_master scan_en_trunk_$index]
    [input_of $trunk] connect $enable_net
    set trunk_net [odb::dbNet_create $block scan_en_trunk_net_$index]
    [output_of $trunk] connect $trunk_net
    $trunk setDoNotTouch 1
    set trunk_points {}
    for {set first 0} {$first < [llength $sinks]} {incr first $leaf_size} {
        set group [lrange $sinks $first [expr {$first + $leaf_size - 1}]]
        set leaf [odb::dbInst_create $block $leaf_master scan_en_leaf_$leaves]
        set leaf_net [odb::dbNet_create $block scan_en_leaf_net_$leaves]
        [input_of $leaf] connect $trunk_net
        [output_of $leaf] connect $leaf_net
        $leaf setDoNotTouch 1
        set points {}
        foreach inst $group {
            set enable [$inst findITerm SE]
            if {[$enable getNet] ne "NULL"} {
                dict set old_nets [[$enable getNet] getName] 1
                $enable disconnect
            }
            $enable connect $leaf_net
            lappend points [$inst getLocation]
        }
        $leaf_net setDoNotTouch 1
        place_near $leaf $points
        lappend trunk_points [$leaf getLocation]
        incr leaves
    }
    place_near $trunk $trunk_points
    incr index
}

# Buffers that placement put on scan_en before the tree was built now drive
# nothing, so they go, back up to the port.
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $net eq $enable_net || [llength [$net getBTerms]] > 0} continue
    set driver [driver_of $net]
    if {[llength [$net getITerms]] > 1 || $driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    set upstream [[input_of [$driver getInst]] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    lappend pending [$upstream getName]
    incr removed
}

puts "scan: $flop_count flops in [llength $chains] chains of [lmap chain $chains {llength $chain}]"
foreach clock $clocks {
    puts "scan: $clock has [llength [dict get $flops_by_clock $clock]] flops in [dict get $chains_by_clock $clock] of the chains"
}
puts "scan_en: [llength $trunks] trunk and $leaves leaf buffers, [llength $gate_order] clock gates, $removed placement buffers removed"
