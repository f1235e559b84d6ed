use spare_c1_nand2_0
resize u_nand NAND2x1_ASAP7_75t_R
