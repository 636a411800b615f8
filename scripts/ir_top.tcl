foreach name {IR_LEFS IR_RC IR_PROBE_LAYERS IR_PROBE_PITCH IR_DEF IR_NET IR_VOLTS IR_LOAD IR_PART_MASTER IR_PART_W IR_MAP IR_TAP_PITCH
               IR_TOP_POWER IR_SOURCES IR_BUMP_SIZE IR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set net_name $::env(IR_NET)
set out $::env(IR_OUT)

# DESIGN
# The tap master comes from a LEF written here, because the timing network
# does not learn of a master made in the database after the design is read.
set tap_lef $out/ir_top_tap_$net_name.lef
set lef [open $tap_lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "MACRO ir_top_tap_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.12 BY 0.12 ;"
puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq {VSS} ? {GROUND} : {POWER}}] ;"
puts $lef "    PORT\n      LAYER M5 ;\n        RECT 0 0 0.12 0.12 ;\n    END\n  END $net_name\nEND ir_top_tap_$net_name"
foreach layer $::env(IR_PROBE_LAYERS) {
    puts $lef "MACRO ir_top_probe_${layer}_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.04 BY 0.04 ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq {VSS} ? {GROUND} : {POWER}}] ;"
    puts $lef "    PORT\n      LAYER $layer ;\n        RECT 0 0 0.04 0.04 ;\n    END\n  END $net_name\nEND ir_top_probe_${layer}_$net_name"
}
puts $lef "END LIBRARY"
close $lef
foreach lef $::env(IR_LEFS) { read_lef $lef }
read_lef $tap_lef
read_def $::env(IR_DEF)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "no net $net_name in $::env(IR_DEF)" }

# RESISTANCE
# setRC.tcl is read for its values alone, in the kit liberty's units (kohm and
# um); the solver takes ohms a square and ohms a cut from the layers. M8 and
# M9 get the extraction rules' values, which the platform leaves out. No
# liberty is read, because with one the solver took other layer values.
set rc [interp create]
$rc eval {
    set values {}
    proc set_wire_rc {args} {}
    proc set_layer_rc {args} {
        array set option $args
        if {[info exists option(-resistance)]} {
            lappend ::values [expr {[info exists option(-layer)] ? $option(-layer) : $option(-via)}] $option(-resistance)
        }
    }
}
$rc eval [list source $::env(IR_RC)]
set kohms [$rc eval {set values}]
interp delete $rc
lappend kohms M8 8.4e-3 M9 8.9e-3
foreach {name value} $kohms {
    set layer [$tech findLayer $name]
    if {[$layer getType] eq "ROUTING"} {
        $layer setResistance [expr {$value * 1000.0 * [$layer getWidth] / $dbu}]
    } else {
        $layer setResistance [expr {$value * 1000.0}]
    }
    puts [format "IRTOP resistance %s %.4g" $name [$layer getResistance]]
}

# SUPPLIES
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_VOLTS) }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}
set scene [sta::cmd_scene]

# TOP CELLS
set top_watts [dict create]
set table [open $::env(IR_TOP_POWER)]
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name watts
    dict set top_watts $name $watts
}
close $table
set top_total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $top_watts $name]} {
        psm::set_inst_power $inst $scene [dict get $top_watts $name]
        set top_total [expr {$top_total + [dict get $top_watts $name]}]
    }
}
puts [format "IRTOP top_power %.6g" $top_total]

# PARTITIONS
set part_w $::env(IR_PART_W)
set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(IR_PART_MASTER)} { lappend parts $inst }
}
if {[llength $parts] == 0} { error "no instance of $::env(IR_PART_MASTER) in $::env(IR_DEF)" }

if {$::env(IR_LOAD) eq "centre"} {
    # The solver's own treatment of a block: all of its power on one pin node.
    foreach inst $parts {
        psm::set_inst_power $inst $scene $part_w
        puts [format "IRTOP partition %s %s" [$inst getName] [$inst getOrient]]
    }
} elseif {$::env(IR_LOAD) eq "spread"} {
    set map {}
    set table [open $::env(IR_MAP)]
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line] || [string match "x0*" $line]} { continue }
        lassign [split $line "\t"] x0 y0 x1 y1 share
        lappend map [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $share]
    }
    close $table

    set tap_master [$db findMaster ir_top_tap_$net_name]
    set half [expr {[$tap_master getWidth] / 2}]

    set pitch [expr {round($::env(IR_TAP_PITCH) * $dbu)}]
    set wire [odb::dbSWire_create $net ROUTED]
    set tap_count 0
    set tap_total 0.0
    foreach inst $parts {
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set box [$inst getBBox]
        set origin_x [$box xMin]
        set origin_y [$box yMin]
        set orient [$inst getOrient]
        if {$orient ni {R0 MY MX R180}} { error "[$inst getName] is placed $orient" }
        set flip_x [expr {$orient in {MY R180}}]
        set flip_y [expr {$orient in {MX R180}}]

        # Pin shapes become straps of the top
        set straps {}
        set mterm [$master findMTerm $net_name]
        if {$mterm eq "NULL"} { error "$::env(IR_PART_MASTER) has no pin $net_name" }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                set x0 [$geometry xMin]
                set x1 [$geometry xMax]
                set y0 [$geometry yMin]
                set y1 [$geometry yMax]
                if {$flip_x} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
                if {$flip_y} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
                odb::dbSBox_create $wire $layer [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
                    [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] STRIPE
                if {[$layer getName] eq "M5" && $y1 - $y0 > $x1 - $x0} {
                    lappend straps [list [expr {$origin_x + ($x0 + $x1) / 2}] [expr {$origin_y + $y0}] [expr {$origin_y + $y1}]]
                }
            }
        }
        if {[llength $straps] == 0} { error "no upright M5 pin shape of $net_name on [$inst getName]" }
        set straps [lsort -integer -index 0 $straps]

        # Taps along every strap
        set taps {}
        foreach strap $straps {
            lassign $strap x y0 y1
            set count [expr {max(1, round(double($y1 - $y0) / $pitch))}]
            set step [expr {double($y1 - $y0) / $count}]
            for {set k 0} {$k < $count} {incr k} {
                lappend taps [list $x [expr {round($y0 + ($k + 0.5) * $step)}]]
            }
        }

        # Each bin's power goes to the nearest tap on the nearest strap
        set tap_watts [dict create]
        foreach bin $map {
            lassign $bin bx by share
            set x [expr {round($bx * $dbu)}]
            set y [expr {round($by * $dbu)}]
            if {$flip_x} { set x [expr {$width - $x}] }
            if {$flip_y} { set y [expr {$height - $y}] }
            set x [expr {$origin_x + $x}]
            set y [expr {$origin_y + $y}]
            set nearest [lindex $straps 0]
            foreach strap $straps {
                if {abs([lindex $strap 0] - $x) < abs([lindex $nearest 0] - $x)} { set nearest $strap }
            }
            lassign $nearest sx y0 y1
            set count [expr {max(1, round(double($y1 - $y0) / $pitch))}]
            set step [expr {double($y1 - $y0) / $count}]
            set k [expr {min($count - 1, max(0, int(floor(($y - $y0) / $step))))}]
            set key [list $sx [expr {round($y0 + ($k + 0.5) * $step)}]]
            if {![dict exists $tap_watts $key]} { dict set tap_watts $key 0.0 }
            dict set tap_watts $key [expr {[dict get $tap_watts $key] + $share * $part_w}]
        }

        foreach tap $taps {
            lassign $tap x y
            set key [list $x $y]
            set watts [expr {[dict exists $tap_watts $key] ? [dict get $tap_watts $key] : 0.0}]
            set tap_inst [odb::dbInst_create $block $tap_master "ir_top_tap_[$inst getName]_$tap_count"]
            $tap_inst setOrigin [expr {$x - $half}] [expr {$y - $half}]
            $tap_inst setPlacementStatus PLACED
            [$tap_inst findITerm $net_name] connect $net
            psm::set_inst_power $tap_inst $scene $watts
            incr tap_count
            set tap_total [expr {$tap_total + $watts}]
        }
        puts [format "IRTOP partition %s %s straps %d taps %d" [$inst getName] $orient [llength $straps] [llength $taps]]
        odb::dbInst_destroy $inst
    }
    puts [format "IRTOP taps %d power %.6g" $tap_count $tap_total]
} else {
    error "IR_LOAD is $::env(IR_LOAD), not centre or spread"
}

# GRID UNDER TRIAL
# A script named by IR_GRID_EDIT can change the net's wires here, after the
# partitions' pins have become wires, to judge a grid change before the flow
# runs.
if {[info exists ::env(IR_GRID_EDIT)] && $::env(IR_GRID_EDIT) ne ""} {
    source $::env(IR_GRID_EDIT)
}

# SOURCES
# The solver feeds a net at its pins, so the die's own pins become plain
# wires and the bump points become the only pins.
set pin_wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $bpin
    }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} { set bterm [odb::dbBTerm_create $net ir_top_bumps] }
set bpin [odb::dbBPin_create $bterm]
set half [expr {round($::env(IR_BUMP_SIZE) * $dbu / 2)}]
set source_count 0
set table [open $::env(IR_SOURCES)]
while {[gets $table line] >= 0} {
    lassign $line layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr source_count
}
close $table
$bpin setPlacementStatus FIRM
puts "IRTOP sources $source_count"

# PROBES
# Instances without power on the straps of each upper layer report that
# layer's voltage, which splits the drop by layer.
set probe_pitch [expr {round($::env(IR_PROBE_PITCH) * $dbu)}]
set probe_count 0
foreach layer_name $::env(IR_PROBE_LAYERS) {
    set layer [$tech findLayer $layer_name]
    set probe_master [$db findMaster ir_top_probe_${layer_name}_$net_name]
    set half [expr {[$probe_master getWidth] / 2}]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set upright [expr {$y1 - $y0 > $x1 - $x0}]
            set length [expr {$upright ? $y1 - $y0 : $x1 - $x0}]
            for {set along [expr {$probe_pitch / 2}]} {$along < $length} {incr along $probe_pitch} {
                set x [expr {$upright ? ($x0 + $x1) / 2 : $x0 + $along}]
                set y [expr {$upright ? $y0 + $along : ($y0 + $y1) / 2}]
                set probe [odb::dbInst_create $block $probe_master "ir_top_probe_${layer_name}_$probe_count"]
                $probe setOrigin [expr {$x - $half}] [expr {$y - $half}]
                $probe setPlacementStatus PLACED
                [$probe findITerm $net_name] connect $net
                psm::set_inst_power $probe $scene 0.0
                incr probe_count
            }
        }
    }
}
puts "IRTOP probes $probe_count"

# SOLVE
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em -em_outfile $out/$net_name.current.csv

puts "IRTOP done"
