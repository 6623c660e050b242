# Return crossbar's read-stage valid bits kept through a reset
s/read_valid <= 4'd0;/read_valid <= lq_valid;/
