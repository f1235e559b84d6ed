set_thread_count 8
set ::clock_tree_built 1
set design_db $::env(ECO_DB)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
set reports $::env(PNR_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# The nets of the pins in ECO_REROUTE lose their wires as well. The make rule
# sets it to the pins that the router found without access point (DRT-1231)
# in a first try.
set reroute {}
foreach pin [split [string trim $::env(ECO_REROUTE)]] {
  if {$pin eq ""} {
    continue
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
    error "metal_eco: no pin $pin to reroute"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend reroute [[$iterm getNet] getName]
  }
}

# PATCH
# The patch is applied inside the incremental global route, so that the
# router sees the new connections.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
global_route -start_incremental
source $::env(FLOW_DIR)/eco_apply.tcl

set rerouted 0
foreach name [lsort -unique [concat $changed $reroute]] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} {
    error "metal_eco: supply net $name would be rerouted"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "metal_eco: [llength $changed] nets changed, $rerouted rerouted"

# ROUTE
global_route -end_incremental -congestion_report_file $reports/metal_eco_congestion.rpt
detailed_route -output_drc $reports/metal_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $reports/metal_eco_antenna.rpt

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(PNR_DIR)/final.odb
write_def $::env(PNR_DIR)/final.def
write_verilog -remove_cells [list {*}$::env(FILL_CELLS) $::env(TAP_CELL)] $::env(PNR_DIR)/final.v
file copy -force $::env(SDC) $::env(PNR_DIR)/final.sdc

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(PNR_DIR)/final.spef
read_spef $::env(PNR_DIR)/final.spef
report_stage metal_eco
