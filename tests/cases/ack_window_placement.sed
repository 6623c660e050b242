# Core reset of each acknowledge-window case placed on the other case's clk edge
s/^\(\s*wait_clk_rise(late ? boundary_rise\) : boundary_rise - 1);$/\1 - 1 : boundary_rise);/
