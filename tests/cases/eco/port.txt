connect scan_out n_inv
