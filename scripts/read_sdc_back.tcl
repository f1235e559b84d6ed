# LIBRARIES AND NETLIST
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)

# CONSTRAINTS
puts "sdc read start"
read_sdc $::env(SDC_FILE)
puts "sdc read"
report_checks -path_delay max -group_path_count 1 -format end
