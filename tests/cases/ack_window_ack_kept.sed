# Acknowledge left up through the core reset
/^\s*c_state <= C_IDLE;$/{n;/^\s*ack <= 1'b0;$/d}
