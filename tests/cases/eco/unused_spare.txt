use spare_c1_nand2_0
connect spare_c1_nand2_0/A din
