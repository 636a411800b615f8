# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Shift mode selects the scan inputs of every flop and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# PORTS
# Every port has 5 ns outside in shift mode.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set timed_inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 5000 $timed_inputs
set_input_delay {*}$core -min 0 $timed_inputs
set_output_delay {*}$core -max 5000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# RESET
# In shift mode test_mode takes rst_core_n past its synchronizer straight to the
# flops, and those paths are timed. Only the synchronizer's first stage samples
# the pin asynchronously, so that path alone has no hold check.
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins u_reset_sync.meta*/D]
