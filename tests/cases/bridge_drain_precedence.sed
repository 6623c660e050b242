# Answer of a core not ready and the drain's move to P_IDLE as two separate ifs, as released
s/^\( *\)end else if (!ack_seen && quiet == 2'd3) begin$/\1end\
\1if (!ack_seen \&\& quiet == 2'd3) begin/
