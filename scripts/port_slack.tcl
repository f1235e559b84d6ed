# Worst slack of each port group in func mode at one corner: setup at SS or
# hold at FF, for the integration notes. Environment: PORT_LIBS, MACRO_LIB,
# PORT_LAYOUT, PORT_SPEF, SDC, RSU_DESIGN, CORNER, PORT_OUT.
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(PORT_LAYOUT)
set ::clock_tree_built 1
set ::RSU_MODE func
set ::RSU_DESIGN $::env(RSU_DESIGN)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(PORT_SPEF)]} {
  error "port_slack: no parasitics $::env(PORT_SPEF)"
}
read_spef $::env(PORT_SPEF)

set check [expr {$::env(CORNER) eq "FF" ? "min" : "max"}]
set groups {
  {rec_data+rec_valid}  from {rec_data[*] rec_valid}
  {rec_ready}           to   {rec_ready}
  {pkt_ready}           from {pkt_ready}
  {pkt_*}               to   {pkt_data[*] pkt_header[*] pkt_last pkt_valid}
  {ring_in_*}           from {ring_in_*}
  {ring_out_*}          to   {ring_out_*}
  {core_rst_n}          from {core_rst_n}
  {ring_rst_n}          from {ring_rst_n}
}
set out [open $::env(PORT_OUT) w]
puts $out "group,check,corner,slack_ps,path"
foreach {name direction pattern} $groups {
  set ports [get_ports $pattern]
  set paths [find_timing_paths -path_delay $check -$direction $ports -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out "$name,$check,$::env(CORNER),,no path"
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%s,%s,%s,%.1f,%s -> %s" $name $check $::env(CORNER) [get_property $path slack] $start $end]
}
close $out
puts "port_slack: $::env(CORNER) $check written to $::env(PORT_OUT)"
