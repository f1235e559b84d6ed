net eco_floating
disconnect u_inv/A
connect u_inv/A eco_floating
