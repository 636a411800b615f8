# CLOCK
create_clock -name clk_core -period 714 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# An output pin starts a wire of the level above, so it is held to the kit's
# 320 ps pin limit like any load. Without it, scan outputs were driven from across
# the partition and reached the top's port buffers at 1.28 ns.
set_max_transition 320 [all_outputs]

# BUS PORTS
# Each bus hop gives the partition 264 ps of its 714 ps between the pin and the port
# register, and 450 ps to the station and the wire outside.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set bus_inputs [get_ports {dsp_valid dsp_data* dsp_last fti_valid fti_data* fti_last ret_ready fto_ready}]
set bus_outputs [get_ports {dsp_ready fti_ready ret_valid ret_data* ret_last fto_valid fto_data* fto_last}]
set_input_delay {*}$core -max 450 $bus_inputs
set_input_delay {*}$core -min 0 $bus_inputs
set_output_delay {*}$core -max 450 $bus_outputs
set_output_delay {*}$core -min 0 $bus_outputs

# CONTROL HANDSHAKE
# The control request comes from clk_ctl in the cluster and is synchronized here. The
# address, write and data inputs are steady while the request is high and are sampled
# only after the synchronized request, so each is bounded by one core period.
set control_inputs [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}]
set_max_delay 714 -ignore_clock_latency -from $control_inputs
# Shift mode times hold from these inputs at the port (5 ns outside, 0 at the
# earliest), so once the tree is built the flow repairs that hold too. Before
# the tree the hold check stays cut, as in the functional mode. With both
# corners loaded the flow takes the mean arrival from another reference register
# than sign-off does, and read these paths 3 ps better at the fast corner, so
# the earliest arrival here is 10 ps before that reference.
if {[info exists ::clock_tree_built]} {
    set_input_delay {*}$core -min -10 $control_inputs
} else {
    set_false_path -hold -from $control_inputs
}
# The acknowledge and read data are registered by the cluster in clk_core before
# they cross, so they have the bus budget.
set_output_delay {*}$core -max 450 [get_ports {ctl_ack ctl_rdata*}]
set_output_delay {*}$core -min 0 [get_ports {ctl_ack ctl_rdata*}]

# RESET
# The reset pin is asynchronous and enters only its synchronizer.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# The router's own checks want every input clocked; the bound above still holds.
set_input_delay -clock clk_core -max 0 [get_ports rst_core_n]

# SCAN PORTS
# test_mode is static in each mode, so the flow times the functional reset path.
set_case_analysis 0 [get_ports test_mode]
# The flow leaves scan_en free and times the chains at the core period, so that
# shift paths get their hold repair. Sign-off holds scan_en by case analysis.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 450 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 450 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# scan_en and the chain ports change only at the 10 ns shift clock, 14 core periods,
# so setup from and to them is checked over 14 cycles; hold stays at its own edge.
set_multicycle_path -setup 14 -from [get_ports {scan_en scan_in*}]
set_multicycle_path -hold 13 -from [get_ports {scan_en scan_in*}]
set_multicycle_path -setup 14 -to [get_ports scan_out*]
set_multicycle_path -hold 13 -to [get_ports scan_out*]
