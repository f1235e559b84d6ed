net eco_extra
connect u_nand/A eco_extra
