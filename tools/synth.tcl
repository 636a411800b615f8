# gatesyn run for one level. Settings come from the environment, set by tools.mk
# from flow/$LEVEL/config.mk.

set design  $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the units, so standard cells come first and macros last.
foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEF_FILES) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
# Registers keep their RTL names and polarity so that the equivalence check pairs them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
set blackbox_args {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackbox_args -blackbox $module
}
read_rtl -top $design {*}$blackbox_args {*}$::env(VERILOG_FILES)

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)
set_layout_estimate -figures {wires 1.5 wire_lag 0.7 latency_buffers 2.6 latency_growth 0.3}

# CLOCK GATING
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 8

# BUILD
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results
report_design_area
report_cell_usage -flat
write_netlist -flat $out_dir/$design.v
