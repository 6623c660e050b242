# Model takes every read cut by presetn as cut before its setup edge
s/^\(\s*\)if (reset_time < read_setup_time) begin$/\1if (1'b1) begin/
