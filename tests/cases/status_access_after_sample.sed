# STATUS read after the core reset started once the bench's sample has seen desc_ready high
s/^\(\s*\)wait (desc_ready != 4'd0);$/\1wait_core_ready();/
