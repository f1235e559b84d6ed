set_thread_count 4
read_db $::env(PNR_DIR)/floorplan.odb
source $::env(PNR_DIR)/floorplan_geom.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M2 and M8 run the same way, so a rail can't climb through an M8 strap of
# the other net. The rails are tied to M7 straps under the mesh instead, at
# half the mesh pitch, because the rows beside the macros' halos are fed from
# one end only. The V6 and V8 cuts get wider pitches, since the defaults break
# the via spacing.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $::env(RAIL_STRAP_PITCH) -offset $::env(MESH_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) -offset $::env(MESH_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) -offset $::env(MESH_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The supply pins run east-west on M4 under the macro's M4 obstruction. M5
# straps across each macro pick them up and climb to the M8 straps above.
# The stack is held to eight rows of cuts at the V6 pitch. A stack as wide as
# the M8 strap leaves a 1.536 um M6 pad, and M6 allows 640 nm across its
# length. Eight rows give 0.600 um, and fewer cuts cost the SRAMs IR drop.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.4 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PNR_DIR)/pdn.odb
write_def $::env(PNR_DIR)/pdn.def
