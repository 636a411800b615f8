# CLOCKS
# Both clocks run at 10 ns in shift mode and are timed together.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ctl -period 10000 [get_ports clk_ctl]
set_clock_uncertainty -setup 20 [get_clocks {clk_core clk_ctl}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ctl}]

# MODE
# Shift mode selects the scan inputs of every flop and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
# Every port has 5 ns outside in shift mode. The control port is timed against clk_ctl.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set control [at_mean_arrival clk_ctl]
# Chain 7 holds the clk_ctl flops, so its ports go with the control port.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 72} {incr bit} {
    if {$bit != 7} {
        lappend core_scan_in "scan_in\[$bit\]"
        lappend core_scan_out "scan_out\[$bit\]"
    }
}
set control_inputs [get_ports {ctl_req ctl_we ctl_addr* ctl_wdata* rst_ctl_n scan_in[7]}]
set control_outputs [get_ports {ctl_ack ctl_rdata* scan_out[7]}]
set core_inputs [concat [get_ports {s_axis_tdata* s_axis_tuser s_axis_tvalid s_axis_tlast m0_axis_tready m1_axis_tready rst_core_n scan_en test_mode}] [get_ports $core_scan_in]]
set core_outputs [concat [get_ports {s_axis_tready m0_axis_tdata* m0_axis_tkeep* m0_axis_tvalid m0_axis_tlast m1_axis_tdata* m1_axis_tkeep* m1_axis_tvalid m1_axis_tlast}] [get_ports $core_scan_out]]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$control -max 5000 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_output_delay {*}$control -max 5000 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs

# CLOCK CROSSINGS
# No chain mixes clk_ctl and clk_core flops, so a path between the two clocks
# ends on a functional input that a scan flop ignores while scan_en is high, or
# on a synchronizer stage outside the chains. Such paths have no hold check here,
# as in functional mode.
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctl]
