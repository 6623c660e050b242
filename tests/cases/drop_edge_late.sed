# Lone descriptor of a drop-edge read offered one clk edge late
s/^\(\s*accept_rise = capture_rise - CONTENTION_FREE_LATENCY\);$/\1 + 1;/
