# The inverter input is taken off and never put back.
disconnect u_inv/A
