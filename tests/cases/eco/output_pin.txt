disconnect u_inv/Y
