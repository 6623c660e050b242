# Lane 1 idle from the core reset in mid-traffic on
s/^\(\s*\)full_first_required = 1'b1;$/&\n\1lane_mode[1] = MODE_IDLE;\n\1offer_valid[1] = 1'b0;/
