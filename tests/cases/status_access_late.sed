# STATUS read after the core reset placed one pclk edge late
/phase("access on the first pclk edge after desc_ready rises/s/^\(\s*\)phase(.*);$/&\n\1@(posedge pclk);/
