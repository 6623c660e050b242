# First read after an APB reset cut only after it has completed
s/aborted, 4 + lane, 1'b1);$/aborted, 40 + lane, 1'b1);/
