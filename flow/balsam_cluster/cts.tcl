# PARTITION CLOCK PINS
# The partitions are taken off clk_core before the register tree is built and
# get a trunk of their own afterwards (post_cts.tcl). Left on, they are balanced
# inside the register tree, which then has no short way to their pins.
set block [ord::get_db_block]
set root_net [$block findNet clk_core]
if {$root_net eq "NULL"} {
    utl::error FLW 141 "no clk_core net"
}

set ::partition_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk_core]
    if {$iterm eq "NULL" || [$iterm getNet] ne $root_net} {
        utl::error FLW 142 "[$inst getName]/clk_core is not on clk_core"
    }
    $iterm disconnect
    lappend ::partition_clock_pins $iterm
}
puts "clock tree: [llength $::partition_clock_pins] partition clock pins off clk_core"
