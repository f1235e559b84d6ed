/u_sram\.u_write_gate\.u_icg /,/\.SE(/s/\.ENA([^)]*)/.ENA(1'b1)/
