# Region gates held open only while the core reset is high, not through initialization
s/wire hold_open = ~core_rst_n | rst_trunk | ~init_settled\[1\];/wire hold_open = ~core_rst_n | rst_trunk;/
