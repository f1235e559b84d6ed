# READY_ARMED
# The flop and its D gate sit in cluster 17, beside rec_ready's NOR4 on the
# west side. net6114 is the inverse of the output enable (INVx2 rebuffer6653)
# and ends at the NOR4, so an inverter spare restores the enable there.
# _029497_ is core_reset_sync_n after the synchroniser's INVx2, whose wire
# already runs west to bank_rst_n[0], 18 um from the cluster.
use spare_c17_dff_0
use spare_c17_inv_0
use spare_c17_and2_0
net eco_output_enable
net eco_ready_armed_d
connect spare_c17_inv_0/A net6114
connect spare_c17_inv_0/Y eco_output_enable
connect spare_c17_and2_0/A _029497_
connect spare_c17_and2_0/B eco_output_enable
connect spare_c17_and2_0/Y eco_ready_armed_d
connect spare_c17_dff_0/D eco_ready_armed_d

# INPUT OPEN
# rec_ready and the input unit's accept both come from the NOR4 _048916_ of
# open_q's QN, close_q, the inverse of the output enable and hold_q. Its A
# input takes the OR of the QNs of open_q and ready_armed instead, which is
# the inverse of open_q & ready_armed.
use spare_c17_or2_0
net eco_open_armed_n
disconnect _048916_/A
connect spare_c17_or2_0/A _014014_
connect spare_c17_or2_0/B scan_link_1_52092
connect spare_c17_or2_0/Y eco_open_armed_n
connect _048916_/A eco_open_armed_n

# BANK POINTER RESET
# bank_pointer[2] resets to 1. Its D is made by the OAI221 _062871_, whose A
# inputs both take (A1 | A2) & drain_rst_n from an AO22, so the OAI221 gives
# 1 during the drain's reset. _016588_ is drain_rst_n after its INVx4.
use spare_c21_ao22_0
net eco_pointer_gated
disconnect _062871_/A1
disconnect _062871_/A2
connect spare_c21_ao22_0/A1 _029495_
connect spare_c21_ao22_0/A2 _016588_
connect spare_c21_ao22_0/B1 _025021_
connect spare_c21_ao22_0/B2 _016588_
connect spare_c21_ao22_0/Y eco_pointer_gated
connect _062871_/A1 eco_pointer_gated
connect _062871_/A2 eco_pointer_gated
