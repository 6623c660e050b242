# Write gate of flow bank 3 held open, its enable tied high
/^\s*ICG\w* \\gen_flow_bank\[3\]\.u_flow_bank\.u_sram\.u_write_gate\.u_icg /,/);/s/\.ENA([^)]*)/.ENA(1'b1)/
