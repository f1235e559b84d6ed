set_thread_count 8
set top_dir $::env(TOP_DIR)
source $top_dir/top_geom.tcl

# LIBRARIES AND NETLIST
# The cell LEFs are read only for the row site.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TOP_ABSTRACT)
read_verilog $top_dir/rsu_top.v
link_design rsu_top

# DIE AND TRACKS
initialize_floorplan -die_area $top_die -core_area $top_die -site $::env(PLACE_SITE)
source $::env(TRACKS_TCL)

# BLOCK
set block [ord::get_db_block]
set rsu [$block findInst u_rsu]
place_macro -macro_name u_rsu -location $block_origin -orientation R0 -exact
# FIRM is written as FIXED in the DEF.
$rsu setPlacementStatus FIRM
puts "block [$rsu getName] at $block_origin R0 [$rsu getPlacementStatus]"

# TOP PINS
foreach pin $top_pins {
  lassign $pin name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    incr nets
  }
}
puts "signal nets $nets, block signal pins $signal_pin_count"
if {$nets != $signal_pin_count} {
  error "$nets signal nets for $signal_pin_count block pins"
}

# GLOBAL ROUTE
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
global_route -congestion_report_file $top_dir/congestion.rpt -verbose

# DETAILED ROUTE
detailed_route -output_drc $top_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

write_db $top_dir/routed.odb
write_def $top_dir/routed.def
