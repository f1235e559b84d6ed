set_thread_count 8
set ::clock_tree_built 1
set design_db $::env(PNR_DIR)/cts.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
set reports $::env(PNR_DIR)/reports
file mkdir $reports

# GLOBAL ROUTE
# Overflow stops the stage here, ahead of detailed routing.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# REPAIR ON GLOBAL ROUTES
# Slew is repaired with a 10% margin, because the extracted routes of the
# scan-enable tree came out up to 4% slower than the global routes.
global_route -start_incremental
set_max_fanout 24 [current_design]
# The scan enable is held by case analysis, and repair leaves a constant net
# alone, so the case is lifted while slew and fanout are repaired.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# SHIFT-MODE HOLD
# Shift mode times scan_en as an input, and the enable pins fed by short
# branches of its tree miss hold there. The constraints are read again in that
# mode for a hold repair, and then in the functional mode for the rest. Setup
# has the 10 ns shift period and needs no repair.
unset_case_analysis [get_ports scan_en]
set ::RSU_MODE shift
read_sdc $::env(SDC)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set ::RSU_MODE func
read_sdc $::env(SDC)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route_repair

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/route_antenna.rpt

write_db $::env(PNR_DIR)/route.odb
write_def $::env(PNR_DIR)/route.def
