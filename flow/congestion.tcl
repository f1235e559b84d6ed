set_thread_count 4
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(PNR_DIR)/placed.odb
source $::env(RC_TCL)

# ROUTING ESTIMATE
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.3
file mkdir $::env(PNR_DIR)/reports
global_route -allow_congestion -verbose -congestion_report_file $::env(PNR_DIR)/reports/congestion.rpt \
  -guide_file $::env(PNR_DIR)/reports/congestion.guide
