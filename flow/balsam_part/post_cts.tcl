# REQUEST SYNCHRONIZER HOLD
# Shift mode times hold from ctl_req into the synchronizer's first stage at
# every corner. The flow's session loads the slow and fast corners together,
# and with both loaded this path reads met while the fast corner alone misses
# it by up to 18 ps. A chain of four buffers in front of the stage adds about
# 45 ps at the fast corner, which the request's 714 ps bound easily spares. The
# buffers are kept from the setup repair, which removes buffers it finds idle.
set request_pins {}
foreach path_end [find_timing_paths -from [get_ports ctl_req] -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    lappend request_pins [lindex [[$path_end path] pins] 0]
}
if {[llength $request_pins] != 1} {
    utl::error FLW 51 "ctl_req reaches [llength $request_pins] register inputs, expected the synchronizer alone"
}
set hold_buffers {}
for {set stage 0} {$stage < 4} {incr stage} {
    lappend hold_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $request_pins \
        -buffer_name req_hold -net_name req_hold]
}
set_dont_touch $hold_buffers
puts "request synchronizer: [llength $hold_buffers] hold buffers at [get_full_name [lindex $request_pins 0]]"

source $::env(COMMON_FLOW)/post_cts.tcl
