set_thread_count 4

# LIBRARIES, DESIGN AND CONSTRAINTS
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(PNR_DIR)/spares.odb
read_sdc $::env(SDC)
source $::env(RC_TCL)
# M8 and M9 carry only the supply mesh, but the drop analysis stops
# without a resistance on them.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

# APPROVED CELLS
if {[file exists $::env(DONT_USE_FILE)]} {
  set dont_use {}
  set list [open $::env(DONT_USE_FILE)]
  foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend dont_use {*}$line
    }
  }
  close $list
} else {
  set dont_use {*xp33* FA* HA* MAJ*}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {[regexp {^(AOI?|OAI?)[0-9]*3[0-9]*x} $name]} {
      lappend dont_use $name
    }
  }
}
set_dont_use $dont_use

# ROUTING LAYERS
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.3

# FIRST PLACEMENT AND STITCHING
global_placement -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
buffer_ports -buffer_cell $::env(PORT_BUFFER)
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(PNR_DIR)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
set scan 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
  } elseif {[string match ICG* $master]} {
    incr gates
  }
}

# SCAN ENABLE TREE
set frontier [list [$block findNet scan_en]]
set tree_buffers 0
set enable_pins 0
set widest 0
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      incr tree_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    } else {
      incr enable_pins
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
puts "scan flops $scan, clock gates $gates"
puts "scan_en tree: $tree_buffers buffers, $enable_pins enable pins, largest fanout $widest"

write_db $::env(PNR_DIR)/placed.odb
write_def $::env(PNR_DIR)/placed.def
write_verilog -remove_cells $::env(TAP_CELL) $::env(PNR_DIR)/placed.v
