set_thread_count 4
set ::clock_tree_built 1
set design_db $::env(PNR_DIR)/$::env(FINISH_FROM).odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
set reports $::env(PNR_DIR)/reports

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(PNR_DIR)/final.odb
write_def $::env(PNR_DIR)/final.def
write_verilog -remove_cells [list {*}$::env(FILL_CELLS) $::env(TAP_CELL)] $::env(PNR_DIR)/final.v
file copy -force $::env(SDC) $::env(PNR_DIR)/final.sdc

# EXTRACTED TIMING
# Timing takes the extraction only through the SPEF, so it is written and read back.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(PNR_DIR)/final.spef
read_spef $::env(PNR_DIR)/final.spef
report_stage final
