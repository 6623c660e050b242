# Access after the core reset placed one pclk edge late
s/^\(\s*\)@(posedge rst_n);$/&\n\1@(posedge pclk);/
