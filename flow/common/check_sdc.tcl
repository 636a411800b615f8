# A mode's shipped constraints on the netlist they ship with. The make rule counts
# every warning between the two CHECK lines.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

puts "CHECK begin [file tail $::env(SDC_IN)]"
read_sdc $::env(SDC_IN)
report_checks -path_delay min_max -format end -group_path_count 1
puts "CHECK end [file tail $::env(SDC_IN)]"
