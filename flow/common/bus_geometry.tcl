set out_dir $::env(OUT_DIR)
set level $::env(LEVEL)
file mkdir $out_dir

# Cells that only pass a bit on: buffers, inverters and delay cells
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Wire of a net by layer, in um, vias left out
proc net_wire {net dbu} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return $lengths }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
        set layer [[$shape getTechLayer] getName]
        # Wire of the top over a partition is kept apart as "over".
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach box $::partition_boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                dict set lengths over [expr {([dict exists $lengths over] ? [dict get $lengths over] : 0.0) + $length}]
                break
            }
        }
        if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
    return $lengths
}

proc center {box dbu} {
    format "%.2f,%.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Follows a net forward through repeaters, and through at most one other
# single-output gate (the skid buffers select their data), and writes one row for
# each sink that is not passed and whose name matches keep: the start, the sink,
# the repeaters on the way with their places, the gates passed, and the wire by
# layer of every net passed.
proc trace {table start start_xy net keep dbu {repeaters {}} {wire {}} {gates 0}} {
    foreach {layer length} [net_wire $net $dbu] {
        if {![dict exists $wire $layer]} { dict set wire $layer 0.0 }
        dict set wire $layer [expr {[dict get $wire $layer] + $length}]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || ![regexp $keep [$bterm getName]]} continue
        write_row $table $start $start_xy [$bterm getName] [center [$bterm getBBox] $dbu] $repeaters $gates $wire
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set sink "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[regexp $keep $sink] && ![is_repeater $inst]} {
            write_row $table $start $start_xy $sink [center [$iterm getBBox] $dbu] $repeaters $gates $wire
            continue
        }
        set outputs [lmap output [$inst getITerms] {
            expr {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" ? $output : [continue]}
        }]
        if {[llength $outputs] != 1 || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
        if {[is_repeater $inst]} {
            set sites [concat $repeaters [list "[$inst getName]@[center [$inst getBBox] $dbu]"]]
            trace $table $start $start_xy [[lindex $outputs 0] getNet] $keep $dbu $sites $wire $gates
        } elseif {$gates == 0} {
            trace $table $start $start_xy [[lindex $outputs 0] getNet] $keep $dbu $repeaters $wire 1
        }
    }
}

proc write_row {table start start_xy sink sink_xy repeaters gates wire} {
    set total 0.0
    set over 0.0
    set layers {}
    foreach {layer length} $wire {
        if {$layer eq "over"} {
            set over $length
            continue
        }
        set total [expr {$total + $length}]
        lappend layers [format "%s:%.1f" $layer $length]
    }
    puts $table [join [list $start $start_xy $sink $sink_xy [llength $repeaters] $gates [format %.1f $total] \
        [format %.1f $over] [join $layers " "] [join $repeaters " "]] \t]
}

# Registers of each station: count, bounding box and centre, in um
proc write_groups {file block pattern dbu} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName] -> group] || ![[$inst getMaster] isSequential]} continue
        set box [$inst getBBox]
        if {![dict exists $boxes $group]} {
            dict set boxes $group [list 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0 0]
        }
        lassign [dict get $boxes $group] count x0 y0 x1 y1 sum_x sum_y
        dict set boxes $group [list [expr {$count + 1}] [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}] \
            [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}] [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set table [open $file w]
    puts $table [join {group registers x_min y_min x_max y_max x_mean y_mean} \t]
    dict for {group values} $boxes {
        lassign $values count x0 y0 x1 y1 sum_x sum_y
        puts $table [join [list $group $count {*}[lmap value [list $x0 $y0 $x1 $y1] { format %.2f [expr {$value / double($dbu)}] }] \
            [format %.2f [expr {$sum_x / $count / $dbu}]] [format %.2f [expr {$sum_y / $count / $dbu}]]] \t]
    }
    close $table
}

set header [join {start start_xy sink sink_xy repeaters gates wire_um over_partitions_um layers repeater_sites} \t]
set partition_boxes {}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

if {$level eq "balsam_part"} {
    # PARTITION
    # Every bus pin is followed in to its first cell, and the registers of the
    # feedthrough station and the port terminals out to the pins they reach.
    set bus_pin {^(dsp|fti|ret|fto)_}
    set station {^(u_(?:ft_station|dsp_port|ret_port))[./]}
    set register_input {^u_(ft_station|dsp_port|ret_port)[./].*/D$}
    set die [$block getDieArea]
    set size [open $out_dir/geometry_part_die.tsv w]
    puts $size [join {width height} \t]
    puts $size [format "%.3f\t%.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    close $size

    set table [open $out_dir/geometry_part.tsv w]
    puts $table $header
    foreach bterm [$block getBTerms] {
        if {![regexp $bus_pin [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
        trace $table [$bterm getName] [center [$bterm getBBox] $dbu] [$bterm getNet] $register_input $dbu
    }
    foreach inst [$block getInsts] {
        if {![regexp $station [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            trace $table "[$inst getName]/[[$iterm getMTerm] getName]" [center [$iterm getBBox] $dbu] \
                [$iterm getNet] $bus_pin $dbu
        }
    }
    close $table
    write_groups $out_dir/geometry_part_stations.tsv $block $station $dbu
} else {
    # CLUSTER
    # Every bus output of a partition and every register of the top's port
    # registers and spine stations is followed to the bus pins and registers it
    # reaches. Partition pins stand where the top's wires meet them.
    set partition_pin {^u_part\d/(dsp|fti|ret|fto)_}
    set station {^(u_(?:dsp_reg|dsp_station|ret_station|ret_reg)\d)[./]}
    set keep {^u_part\d/(dsp|fti|ret|fto)_|^u_(dsp_reg|dsp_station|ret_station|ret_reg)\d[./].*/D$}

    foreach inst [$block getInsts] {
        if {[regexp {^u_part\d$} [$inst getName]]} {
            set box [$inst getBBox]
            lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set places [open $out_dir/geometry_partitions.tsv w]
    puts $places [join {instance orient x_min y_min x_max y_max} \t]
    set table [open $out_dir/geometry_top.tsv w]
    puts $table $header
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^u_part\d$} $name]} {
            set box [$inst getBBox]
            puts $places [join [list $name [$inst getOrient] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                { format %.3f [expr {$value / double($dbu)}] }]] \t]
            foreach iterm [$inst getITerms] {
                set pin "$name/[[$iterm getMTerm] getName]"
                if {[$iterm getIoType] ne "OUTPUT" || ![regexp $partition_pin $pin] || [$iterm getNet] eq "NULL"} continue
                trace $table $pin [center [$iterm getBBox] $dbu] [$iterm getNet] $keep $dbu
            }
            continue
        }
        if {![regexp $station $name] || ![[$inst getMaster] isSequential]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            trace $table "$name/[[$iterm getMTerm] getName]" [center [$iterm getBBox] $dbu] [$iterm getNet] $keep $dbu
        }
    }
    close $table
    close $places
    write_groups $out_dir/geometry_top_stations.tsv $block $station $dbu
}
puts "bus geometry of $level written to $out_dir"
