# Gate the inverter's input with din, and register the inverter's output on
# the spare flop, whose output takes over the NAND's second input.
use spare_c1_nand2_0
net eco_gated
disconnect u_inv/A
connect spare_c1_nand2_0/A n_nand
connect spare_c1_nand2_0/B din
connect spare_c1_nand2_0/Y eco_gated
connect u_inv/A eco_gated

use spare_c1_dff0
connect spare_c1_dff0/D n_inv
disconnect u_nand/B
connect u_nand/B scan_out
