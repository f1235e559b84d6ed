# LIBRARIES
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)

# DATABASE AND CONSTRAINTS
read_db $::env(PNR_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# ABSTRACT
# Every layer in use is blocked over the whole block, which takes in M1 to M9
# here, so the top does not route across it. The blocks cover the pins as well,
# so each pin's lane to the edge is cut out of this abstract afterwards.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# TIMING MODEL
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name rsu $::env(VIEW_LIB)
