# Write gate of the flow-bank register file enabled by the read enable
/u_write_gate (/,/);/s/\.enable(wen)/.enable(ren)/
