set_thread_count 4
read_db $::env(ECO_DB)
set block [ord::get_db_block]

source $::env(FLOW_DIR)/eco_apply.tcl
puts "eco_rewire: [llength $changed] nets changed"

write_verilog -remove_cells [list {*}$::env(FILL_CELLS) $::env(TAP_CELL)] $::env(PNR_DIR)/rewired.v
