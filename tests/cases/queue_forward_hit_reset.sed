# Reset value of forward_hit inverted in every queue bank
s/^\(\s*forward_hit <= \)1'b0;/\11'b1;/
