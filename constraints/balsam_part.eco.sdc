# Bounds added for the partition's routed ECO, on top of balsam_part.flow.sdc.
#
# SCAN PORTS
# Each chain output is also a functional output of its chain's last register,
# and each chain input a functional input of its first register's scan pin.
# The functional mode gives both 100 ps of the core period
# (balsam_part.func.sdc), while the flow times them as shift paths over 14
# core periods, so that nothing held them to the functional bound: sign-off
# read scan_out[3] 28.7 ps over it, and on another placement scan_in[0] 68.7
# ps over it. The ECO times them as single-cycle paths with that bound, which
# is tighter than the shift mode's.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
unset_path_exceptions -to [get_ports scan_out*]
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
unset_path_exceptions -setup -from [get_ports scan_in*]
unset_path_exceptions -hold -from [get_ports scan_in*]
set_input_delay {*}$core -max 100 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]

# BUS PORT BUDGETS
# The flow gives every bus port 450 ps outside. Sign-off holds each range of
# pins to its own budget, from 263 to 482 ps, so the ECO repairs to those.
source [file join [file dirname [info script]] balsam_part.bus_budgets.func.sdc]
