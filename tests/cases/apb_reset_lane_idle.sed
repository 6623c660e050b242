# Lane 2 idle through the APB resets in mid-traffic
s/^\(\s*\)offer_after_apb_reset = 1'b1;$/&\n\1lane_mode[2] = MODE_IDLE;\n\1offer_valid[2] = 1'b0;/
