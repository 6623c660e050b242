# Access after an APB reset placed one pclk cycle after presetn rises
/if (release_reset && !presetn) begin/,/end/s/^\(\s*\)apb_release_time = \$realtime;$/&\n\1@(negedge pclk);/
