# Replace each flip-flop by the scan flip-flop of the same drive and threshold,
# leaving the synchronizer stages plain. SDFH has only QN, like DFFHQN, so the
# data pins carry over unchanged and the scan input stays open until stitching.
set block [ord::get_db_block]
set db [ord::get_db]
set plain_pattern {^DFFHQNx([0-9])_ASAP7_75t_([LRS]+)$}
set keep_plain $::env(SCAN_KEEP_PLAIN)

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $plain_pattern $master_name -> drive vt]} continue
    set name [$inst getName]
    if {[regexp $keep_plain $name]} {
        incr kept
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        utl::error FLW 11 "no scan twin for $master_name"
    }

    # The new cell takes the old name, so registers still pair with the RTL.
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# INFERRED CLOCK GATES
# Synthesis ties the test enable of the gates that it infers. They must open
# during shift, so their SE goes to scan_en as in the clock_gate wrapper.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net ne "NULL" && $net eq $scan_enable} continue
    if {$net ne "NULL"} {
        $se disconnect
    }
    $se connect $scan_enable
    incr gates
}

puts "scan swap: $swapped flip-flops replaced, $kept synchronizer stages kept plain, $gates clock gates opened to scan_en"
