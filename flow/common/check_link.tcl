# The cluster's netlist read with the partition's shipped LEF and timing model.
# Every cell must have a LEF master and a Liberty cell, every copy of the block
# must link to the model, and the mode's constraints must time paths through
# each copy's pins.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
puts "CHECK begin link"
link_design $::env(TOP)
read_sdc $::env(SDC_IN)
puts "CHECK end link"

set faults 0
proc fault {text} {
    incr ::faults
    puts "LINK fault: $text"
}

# LEF MASTERS AND LIBERTY CELLS
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
    if {![llength [get_lib_cells -quiet */$master]]} {
        fault "$count instances of $master have no Liberty cell"
    }
}

# COPIES OF THE BLOCK
set block_master [[ord::get_db] findMaster $::env(BLOCK)]
if {$block_master eq "NULL"} {
    fault "no LEF master $::env(BLOCK)"
} elseif {![$block_master isBlock]} {
    fault "$::env(BLOCK) is not a block in the LEF"
}
foreach name $::env(BLOCK_INSTANCES) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "no instance $name"
        continue
    }
    if {[[$inst getMaster] getName] ne $::env(BLOCK)} {
        fault "$name is a [[$inst getMaster] getName]"
        continue
    }
    set unconnected 0
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr unconnected
        }
    }
    if {$unconnected} {
        fault "$name has $unconnected signal pins without a net"
    }
    set clock_pins [get_pins -quiet $name/clk_core]
    if {![llength $clock_pins] || ![get_property [lindex $clock_pins 0] is_clock]} {
        fault "$name/clk_core carries no clock"
    }
    set paths [find_timing_paths -through [get_pins $name/*] -path_delay min_max -group_path_count 4]
    if {![llength $paths]} {
        fault "no timed path through the pins of $name"
    }
}

puts "LINK [dict size $masters] masters over [llength [$block getInsts]] instances,\
    [llength $::env(BLOCK_INSTANCES)] copies of $::env(BLOCK): $faults faults"
if {$faults} {
    exit 1
}
