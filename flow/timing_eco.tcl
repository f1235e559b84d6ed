set_thread_count 8
set ::clock_tree_built 1
set design_db $::env(PNR_DIR)/route.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
set reports $::env(PNR_DIR)/reports

# EXTRACTED TIMING
# Timing takes the extraction only through the SPEF, so it is written and read back.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(PNR_DIR)/timing_eco_in.spef
read_spef $::env(PNR_DIR)/timing_eco_in.spef
report_stage timing_eco_before

# PIN SETS BEFORE THE REPAIR
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
array set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [$inst getName]
  }
}

# REPAIR
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Only new and resized cells move, so the rest of the wiring holds.
set locked {}
foreach name $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTE THE CHANGED NETS
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "timing_eco: $changed nets changed"
global_route -end_incremental -congestion_report_file $reports/timing_eco_congestion.rpt
detailed_route -output_drc $reports/timing_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

write_db $::env(PNR_DIR)/timing_eco.odb
write_def $::env(PNR_DIR)/timing_eco.def
