# Write gate of the flow-bank register file held open, its test enable tied high
/u_write_gate (/,/);/s/\.test_enable(test_enable)/.test_enable(1'b1)/
