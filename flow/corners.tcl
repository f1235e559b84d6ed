# SLOW AND FAST VIEWS
# The register file has one typical view, read into both corners. The
# constraints derate it by 10% for that reason.
define_corners ss ff
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
read_liberty -corner ss $::env(MACRO_LIB)
read_liberty -corner ff $::env(MACRO_LIB)

# DATABASE AND CONSTRAINTS
read_db $design_db
read_sdc $::env(SDC)
source $::env(RC_TCL)
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# APPROVED CELLS
set dont_use {}
set list [open $::env(DONT_USE_FILE)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend dont_use {*}$line
  }
}
close $list
set_dont_use $dont_use
