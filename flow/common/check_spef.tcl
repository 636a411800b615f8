# One corner's shipped parasitics on the netlist they ship with. Every net must be
# annotated, and the reader may not warn.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

puts "CHECK begin [file tail $::env(SPEF_IN)]"
read_spef $::env(SPEF_IN)
report_parasitic_annotation -report_unannotated
puts "CHECK end [file tail $::env(SPEF_IN)]"
