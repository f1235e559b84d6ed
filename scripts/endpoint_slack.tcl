# Setup slack of every failing endpoint in one mode at one corner, one path an
# endpoint, for scripts/endpoint_classes.py. Environment: SLACK_LIBS,
# MACRO_LIB, SLACK_LAYOUT, SLACK_SPEF, SDC, RSU_MODE, RSU_DESIGN, SLACK_OUT,
# and SLACK_BELOW (ps), the slack under which an endpoint is listed.
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(SLACK_LAYOUT)

set ::clock_tree_built 1
set ::RSU_MODE $::env(RSU_MODE)
if {[info exists ::env(RSU_DESIGN)]} { set ::RSU_DESIGN $::env(RSU_DESIGN) }
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(SLACK_SPEF)]} {
  error "endpoint_slack: no parasitics $::env(SLACK_SPEF)"
}
read_spef $::env(SLACK_SPEF)

# One row an endpoint: its slack, start point, the launch clock's arrival,
# the data path's delay and the number of cells on it.
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [expr {$::env(SLACK_BELOW) * 1.0}]]
set file [open $::env(SLACK_OUT) w]
puts $file "endpoint,startpoint,slack_ps,cells,launch_ps,data_ps"
set count 0
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  set points [get_property $path points]
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    set inst [get_property $pin full_name]
    if {[get_property $pin direction] eq "output"} {
      lappend cells $inst
    }
  }
  set arrival [get_property $path arrival]
  set first [lindex $points 0]
  set launch [get_property $first arrival]
  puts $file [format "%s,%s,%.1f,%d,%.1f,%.1f" $end $start $slack [llength $cells] $launch \
    [expr {$arrival - $launch}]]
  incr count
}
close $file
puts "endpoint_slack: $count endpoints below $::env(SLACK_BELOW) ps in $::env(RSU_MODE) written to $::env(SLACK_OUT)"
