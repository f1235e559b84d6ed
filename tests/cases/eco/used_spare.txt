# The inverter already serves an earlier change.
use spare_c1_inv0
disconnect u_inv/A
connect u_inv/A n_old_eco
