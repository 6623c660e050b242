# Pin dec_valid[2] moved along the east edge to y = 10.08 um
/^  PIN dec_valid\[2\]$/,/^  END dec_valid\[2\]$/s/RECT  \([0-9.]*\) \([0-9.]*\) \([0-9.]*\) \([0-9.]*\) ;/RECT  \1 10.08 \3 10.104 ;/
