# Forward the last written word to every read of a queue bank, whatever its word
s/forward_hit <= write_valid & (write_word == read_word);/forward_hit <= write_valid;/
