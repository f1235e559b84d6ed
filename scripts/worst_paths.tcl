# LIBRARIES AND LAYOUT
foreach lib $::env(PATH_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(PATH_LAYOUT)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
set ::RSU_MODE $::env(RSU_MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(PATH_SPEF)]} {
  error "worst_paths: no parasitics $::env(PATH_SPEF)"
}
read_spef $::env(PATH_SPEF)

# WORST ENDPOINTS
# Setup is read at SS and hold at FF, five endpoints each, one path an endpoint.
set check [expr {$::env(CORNER) eq "FF" ? "min" : "max"}]
set out $::env(PATH_OUT)
with_output_to_variable summary {
  report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}
with_output_to_variable detail {
  report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
}

# SRAM INPUT PINS
# The macros' data, address and enable pins carry the view's own hold and
# setup, and hide behind the register paths in the lists above.
set sram_pins [get_pins -quiet *u_sram.u_macro/*_in*]
if {[llength $sram_pins] == 0} {
  error "worst_paths: no SRAM input pins found"
}
with_output_to_variable sram_summary {
  report_checks -path_delay $check -to $sram_pins -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}

set file [open $out w]
puts $file "mode $::env(RSU_MODE) corner $::env(CORNER) check $check parasitics $::env(PATH_SPEF)"
puts $file $summary
puts $file "SRAM input pins"
puts $file $sram_summary
puts $file $detail
close $file
puts "worst_paths: $::env(RSU_MODE) $::env(CORNER) $check written to $out"
