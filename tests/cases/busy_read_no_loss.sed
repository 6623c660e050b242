# Model allows no loss to a read cut on a busy bridge
s/^\(\s*\)taken.push_back(timings\[t\].candidate_values\[v\]);$/\1taken.push_back(32'd0);/
