use spare_c1_nand2_0
connect spare_c1_nand2_0/A din
connect spare_c1_nand2_0/B n_inv
connect spare_c1_nand2_0/Y n_nand
