# CLOCKS
create_clock -name clk_core -period 714 [get_ports clk_core]
create_clock -name clk_ctl -period 10000 [get_ports clk_ctl]
set_clock_uncertainty -setup 20 [get_clocks {clk_core clk_ctl}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ctl}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# An output pin starts a wire of the level above, so it is held to the kit's
# 320 ps pin limit like any load. Without it, scan outputs were driven from across
# the partition and reached the top's port buffers at 1.28 ns.
set_max_transition 320 [all_outputs]

# INPUT STREAM
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tuser s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 320 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 320 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# SYMBOL OUTPUTS
set symbol_outputs [get_ports {m0_axis_tdata* m0_axis_tkeep* m0_axis_tvalid m0_axis_tlast m1_axis_tdata* m1_axis_tkeep* m1_axis_tvalid m1_axis_tlast}]
set_output_delay {*}$core -max 285 $symbol_outputs
set_output_delay {*}$core -min 0 $symbol_outputs
set_input_delay {*}$core -max 285 [get_ports {m0_axis_tready m1_axis_tready}]
set_input_delay {*}$core -min 0 [get_ports {m0_axis_tready m1_axis_tready}]

# CONTROL PORT
set control [at_mean_arrival clk_ctl]
set_input_delay {*}$control -max 5000 [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}]
set_input_delay {*}$control -min 0 [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata*}]
set_output_delay {*}$control -max 5000 [get_ports {ctl_ack ctl_rdata*}]
set_output_delay {*}$control -min 0 [get_ports {ctl_ack ctl_rdata*}]

# CLOCK CROSSINGS
# The control handshake crosses between clk_ctl and clk_core through two-stage
# synchronizers, with address and data held steady while the request is high. Each
# crossing is bounded by one core period and has no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_ctl] -to [get_clocks clk_core]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ctl]
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctl]

# RESETS
# Both reset pins are asynchronous and enter only their synchronizers.
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_core_n rst_ctl_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ctl_n}]
# The router's own checks want every input clocked; the bounds above still hold.
set_input_delay -clock clk_core -max 0 [get_ports rst_core_n]
set_input_delay -clock clk_ctl -max 0 [get_ports rst_ctl_n]

# SCAN PORTS
# test_mode is static in each mode, so the flow times the functional reset path.
set_case_analysis 0 [get_ports test_mode]
# The flow leaves scan_en free and times the chains at the core period, so that
# shift paths get their hold repair. Sign-off holds scan_en by case analysis.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# Chain 7 holds the clk_ctl flops, so its ports are timed on clk_ctl.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 72} {incr bit} {
    if {$bit != 7} {
        lappend core_scan_in "scan_in\[$bit\]"
        lappend core_scan_out "scan_out\[$bit\]"
    }
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max 320 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 320 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$control -max 320 [get_ports {scan_in[7]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$control -max 320 [get_ports {scan_out[7]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[7]}]
# scan_en and the chain ports change only at the 10 ns shift clock, 14 core periods,
# so setup from and to them is checked over 14 cycles; hold stays at its own edge.
set_multicycle_path -setup 14 -from [get_ports {scan_en scan_in*}]
set_multicycle_path -hold 13 -from [get_ports {scan_en scan_in*}]
set_multicycle_path -setup 14 -to [get_ports scan_out*]
set_multicycle_path -hold 13 -to [get_ports scan_out*]
# The clk_ctl flops see scan_en only in shift, where both clocks run at 10 ns, so
# the crossing bound does not apply to it. Hold stays checked.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk_ctl]
