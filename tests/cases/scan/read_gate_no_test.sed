/u_sram\.u_read_gate\.u_icg /,/\.SE(/s/\.SE([^)]*)/.SE(1'b0)/
