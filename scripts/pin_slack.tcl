# LAYOUT AND CORNERS
set ::clock_tree_built 1
set design_db $::env(PIN_SLACK_DB)
source $::env(FLOW_DIR)/corners.tcl
read_spef $::env(PIN_SLACK_SPEF)

# WORST SLACK
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# PATHS THROUGH EACH PIN
foreach name $::env(PIN_SLACK_PINS) {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "pin_slack: no pin $name"
  }
  foreach {delay_type corner} {max ss min ff} {
    set path_end [lindex [find_timing_paths -through $pin -path_delay $delay_type -corner $corner] 0]
    if {$path_end eq ""} {
      puts [format "pin_slack: %-40s %s %s no path" $name $delay_type $corner]
      continue
    }
    puts [format "pin_slack: %-40s %s %s slack %.1f ps to %s" $name $delay_type $corner \
      [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
}
