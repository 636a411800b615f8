# CONTROL INPUT HOLD
# Shift mode times hold from the control inputs into the control slave at every
# corner. The flow's session loads the slow and fast corners together, and with
# both loaded these paths read met, while a session with the fast corner alone
# reads ctl_req up to 18 ps short and ctl_wdata up to 4 ps short. No earlier
# arrival in the flow constraints moved the flow's repair (30 ps changed
# nothing), so each control input gets a chain of buffers behind its port
# buffer: four on the request, which reaches the synchronizer's first stage,
# and two on the others, about 45 ps and 23 ps at the fast corner. The inputs'
# 714 ps bound easily spares them. The buffers are kept from the setup repair,
# which removes buffers it finds idle.
set block [ord::get_db_block]
set hold_buffers {}
foreach port [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set output_net ""
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set output_net [$iterm getNet]
            }
        }
        if {$output_net eq "NULL" || $output_net eq "" || [llength [$output_net getITerms]] < 2} continue
        set net $output_net
    }
    set stages [expr {[get_full_name $port] eq "ctl_req" ? 4 : 2}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        lappend hold_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
            -buffer_name control_hold -net_name control_hold]
    }
}
set_dont_touch $hold_buffers
puts "control inputs: [llength $hold_buffers] hold buffers"

source $::env(COMMON_FLOW)/post_cts.tcl
