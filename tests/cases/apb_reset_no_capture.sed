# Core half takes no access while the APB reset is asserted
s/^\(\s*wire take_access = (c_state == C_IDLE) && req_seen && core_ready\);$/\1 \&\& !prst;/
