# The first 1.3 patch, which takes net1390, the output enable itself, for its inverse.
# Trial ECO on the release 1.3 layout (commit 0d186c5). Names are those of its
# DEF, escapes included, and the spares were chosen on this layout.

# READY_ARMED
# A spare flop beside rec_ready's AND4 on the west side holds the output enable
# one edge late. Its D is core_reset_sync_n & output_enable, made by a NOR2 in
# the cluster beside the reset synchroniser from the synchroniser's QN and
# net1390, the inverse of the output enable that branches off its westward
# wire there.
use spare_c20_nor2_0
use spare_c17_dff_0
net eco_ready_armed_d
connect spare_c20_nor2_0/A _014435_
connect spare_c20_nor2_0/B net1390
connect spare_c20_nor2_0/Y eco_ready_armed_d
connect spare_c17_dff_0/D eco_ready_armed_d

# INPUT OPEN
# rec_ready and the input unit's accept both come from the AND4 of close_q,
# open_q, the output enable and hold_q. Its open_q input takes open_q &
# ready_armed instead, from a NOR2 of the two flops' QNs, which leaves the
# inverter rebuffer1393 without a load.
use spare_c17_nor2_0
net eco_open_armed
disconnect _048831_/B
connect spare_c17_nor2_0/A _014014_
connect spare_c17_nor2_0/B scan_link_1_52251
connect spare_c17_nor2_0/Y eco_open_armed
connect _048831_/B eco_open_armed

# BANK POINTER RESET
# bank_pointer[2] resets to 1. Its D is made by the OAI22 _062916_, whose A
# inputs both take (A1 | A2) & drain_rst_n from an AO22, so the OAI22 gives 1
# during the drain's reset. An OR2 after the OAI22, as on the 1.2 layout, left
# that D at -28.5 ps of setup.
use spare_c30_ao22_0
net eco_pointer_gated
disconnect _062916_/A1
disconnect _062916_/A2
connect spare_c30_ao22_0/A1 _001651_
connect spare_c30_ao22_0/A2 net1396
connect spare_c30_ao22_0/B1 _029619_
connect spare_c30_ao22_0/B2 net1396
connect spare_c30_ao22_0/Y eco_pointer_gated
connect _062916_/A1 eco_pointer_gated
connect _062916_/A2 eco_pointer_gated
