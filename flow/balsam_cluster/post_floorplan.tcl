source $::env(COMMON_FLOW)/scan_swap.tcl

# PLACEMENT REGIONS
# The dispatch port registers and the spine stations for u_part0 and u_part2
# sit at the south end of the spine, and the return stations and the return
# port registers at the north end. The control port logic sits at the middle
# of the spine, level with the channel, so that it is about equally far from
# the four partitions' control pins. The global placer keeps other cells out of
# a region, so each region is only as large as its own cells need at
# REGION_DENSITY. The output port flops are left out of the north region: packed
# there, they crowded its lower edge with the symbol buses.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set spine_x0 [expr {round($::env(SPINE_X0) * $dbu)}]
set spine_x1 [expr {round($::env(SPINE_X1) * $dbu)}]

proc members_of {patterns} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }
    if {[llength $members] == 0} {
        utl::error FLW 131 "no instance matches $patterns"
    }
    return $members
}

proc cell_area {members} {
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

proc region_height {members width} {
    set row [expr {round(0.27 * [[ord::get_db_block] getDefUnits])}]
    return [expr {int(ceil([cell_area $members] / $::env(REGION_DENSITY) / $width / $row)) * $row}]
}

proc hold_in_region {name box members} {
    set block [ord::get_db_block]
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    set dbu [$block getDefUnits]
    puts [format "region %s: %d cells in x %.2f to %.2f, y %.2f to %.2f" $name [llength $members] \
        [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}

set width [expr {$spine_x1 - $spine_x0}]

# DISPATCH STATIONS
set dispatch [members_of {{^u_dsp_reg[0-3][./]} {^u_dsp_station[02][./]}}]
set height [region_height $dispatch $width]
hold_in_region dispatch_stations [list $spine_x0 [$core yMin] $spine_x1 [expr {[$core yMin] + $height}]] $dispatch

# RETURN STATIONS
set return [members_of {{^u_ret_station[13][./]} {^u_ret_reg[0-3][./]}}]
set height [region_height $return $width]
hold_in_region return_stations [list $spine_x0 [expr {[$core yMax] - $height}] $spine_x1 [$core yMax]] $return

# CONTROL PORT
# The crossings from the partitions into clk_ctl have 0.714 ns from the
# partition's clock pin, and about half of that is its own clock tree.
set control [members_of {{^u_ctl_master[./]} {^u_ctl_reset[./]} {^u_core_reset_ctl[./]}}]
set side [expr {round(sqrt([cell_area $control] / $::env(REGION_DENSITY)))}]
set middle_x [expr {($spine_x0 + $spine_x1) / 2}]
set middle_y [expr {round(($::env(CHANNEL_Y0) + $::env(CHANNEL_Y1)) / 2.0 * $dbu)}]
hold_in_region control_port [list [expr {$middle_x - $side / 2}] [expr {$middle_y - $side / 2}] \
    [expr {$middle_x + $side / 2}] [expr {$middle_y + $side / 2}]] $control
