# ENABLE, once sent as 1, never falls
s/enable_q <= ctrl_value;/enable_q <= enable_q | ctrl_value;/
