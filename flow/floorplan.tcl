set_thread_count 4

# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_verilog $::env(NETLIST)
link_design rsu

# OUTLINE AND ROWS
source $::env(PNR_DIR)/floorplan_geom.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(TRACKS_TCL)

# MACROS
# The bank index comes from the instance name, so the slots follow the
# netlist's bank numbering, whatever order the macros are stored in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank\D{0,2}(\d+)} $name -> bank] || ![info exists macro_slot($bank)]} {
    error "macro $name has no bank slot"
  }
  lassign $macro_slot($bank) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  puts "macro $name bank $bank at $x $y $orient"
  incr placed
}
if {$placed != [array size macro_slot]} {
  error "placed $placed macros for [array size macro_slot] slots"
}

# PINS
foreach pin $pin_places {
  lassign $pin name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin order"
  }
}

# TAPS AND SUPPLY NETS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) -halo_width_x $macro_halo -halo_width_y $macro_halo
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

report_design_area
write_db $::env(PNR_DIR)/floorplan.odb
write_def $::env(PNR_DIR)/floorplan.def
