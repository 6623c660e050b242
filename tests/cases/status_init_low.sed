# STATUS bit 0 read as 0, behind a bridge that takes core ready without its synchronizer
/u_sync_ready (/,/);/s/\.q(core_ready_seen)/.q()/
s/^\(\s*wire\s*core_ready_seen\);$/\1 = core_ready;/
s/read_value = {24'd0, epoch, 3'd0, core_ready};/read_value = {24'd0, epoch, 4'd0};/
