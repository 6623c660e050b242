# Read word cleared by the core reset, as in release 1.0
s/^\(\s*\)if (!rst && take_access) begin$/\1if (rst) begin\n\1    core_rdata <= 32'd0;\n\1end else if (take_access) begin/
