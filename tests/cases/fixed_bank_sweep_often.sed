# Epoch advance at half of EPOCH_LEN and sweep visits forced after 16 busy cycles, in the design and its model alike
s/(tick_count >= epoch_len)/(tick_count >= {1'b0, epoch_len[15:1]})/
s/starve_more\[6\]/starve_more[4]/g
s/(tick_count >= epoch_length)/(tick_count >= (epoch_length >> 1))/
s/SWEEP_FORCE = 64;/SWEEP_FORCE = 16;/
