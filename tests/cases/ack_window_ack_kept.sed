# Acknowledge left up through the core reset. An acknowledge that was never
# set still starts at 0, so that only the reset's effect on it changes.
/^\s*c_state <= C_IDLE;$/{n;s/^\(\s*\)ack <= 1'b0;$/\1ack <= (ack === 1'b1);/}
