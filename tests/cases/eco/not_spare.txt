use u_nand
net eco_n
connect u_nand/Y eco_n
