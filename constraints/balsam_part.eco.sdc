# Bounds added for the partition's routed ECO, on top of balsam_part.flow.sdc.
#
# SCAN OUTPUTS
# Each chain output is also a functional output of its chain's last register.
# The functional mode gives it 100 ps of the core period (balsam_part.func.sdc),
# while the flow times it as a shift path over 14 core periods, so that nothing
# held it to the functional bound: sign-off read scan_out[3] 28.7 ps over it.
# The ECO times it as a single-cycle path with that bound, which is tighter
# than the shift mode's.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
unset_path_exceptions -to [get_ports scan_out*]
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
