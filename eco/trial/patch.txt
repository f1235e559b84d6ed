# Trial ECO on the release 1.2 layout. Names are those of its DEF, escapes
# included; the spares were chosen on this layout.

# READY_ARMED
# A spare flop by the rec_ready logic on the west side holds the output enable
# one edge late. Its D is core_reset_sync_n & output_enable, made by a NOR2 in
# the cluster beside the reset synchroniser, of the synchroniser's QN and the
# buffered inverse of the output enable that already runs west to rec_ready's
# OR3.
use spare_c20_nor2_0
use spare_c17_dff_0
net eco_ready_armed_d
connect spare_c20_nor2_0/A _014435_
connect spare_c20_nor2_0/B net8828
connect spare_c20_nor2_0/Y eco_ready_armed_d
connect spare_c17_dff_0/D eco_ready_armed_d

# INPUT OPEN
# The OR3 that, through a NOR2, makes rec_ready and the input unit's accept
# takes the inverted input-open signal in place of the inverted output enable.
use spare_c17_or2_0
net eco_input_closed
disconnect _049316_/C
connect spare_c17_or2_0/A net8828
connect spare_c17_or2_0/B scan_link_1_52735
connect spare_c17_or2_0/Y eco_input_closed
connect _049316_/C eco_input_closed

# BANK POINTER RESET
# bank_pointer[2] resets to 1: its D becomes the old D or the drain's reset,
# taken from drain_rst_n's QN.
use spare_c21_or2_0
net eco_pointer_d
disconnect u_drain.bank_pointer\[2\]$_DFFE_PP_/D
connect spare_c21_or2_0/A _029416_
connect spare_c21_or2_0/B _014015_
connect spare_c21_or2_0/Y eco_pointer_d
connect u_drain.bank_pointer\[2\]$_DFFE_PP_/D eco_pointer_d
