disconnect spare_c1_nand2_0/A
connect spare_c1_nand2_0/A din
