# Descriptor of lane 0 accepted on the first edge with desc_ready high, then lost
s/^\(\s*\)\.in_valid(desc_valid\[i\]),$/\1.in_valid(desc_valid[i] \& (i != 0 || init_settled[1])),/
