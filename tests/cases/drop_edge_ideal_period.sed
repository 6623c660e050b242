# Clock edges numbered from the ideal period instead of the observed edges
s/^\(\s*\)return clk_rises + longint'(\$floor((moment - clk_rise_time) \/ clk_period_seen + 0.001)) + 1;$/\1return longint'($floor((moment - period_ns \/ 2.0) \/ period_ns)) + 2;/
