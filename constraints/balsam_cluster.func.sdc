# CLOCKS
create_clock -name clk_core -period 714 [get_ports clk_core]
create_clock -name clk_ctl -period 10000 [get_ports clk_ctl]
set_clock_uncertainty -setup 20 [get_clocks {clk_core clk_ctl}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ctl}]

# MODE
# Functional mode holds scan off and the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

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

# SCAN PORTS
# The chains carry no data with scan_en held at 0, so the scan ports get a small
# budget here and their real one in shift mode.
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
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$control -max 100 [get_ports {scan_in[7]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$control -max 100 [get_ports {scan_out[7]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[7]}]
# Paths from the chain inputs and to the chain outputs are false in this mode.
# With scan_en at 0 no flop captures a chain input, which the equivalence proof
# of each level's netlist shows with scan_en tied to 0 and the chain inputs left
# free. The chain outputs are read only in shift mode (interface, Scan). The
# chain ports of the north partitions run the height of the cluster without a
# register, and missed the core period by up to 644 ps.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
