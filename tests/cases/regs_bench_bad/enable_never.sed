# The core's ENABLE synchronizer is tied low: the core never sees ENABLE
s/\.async_in (enable_q),/.async_in (1'b0),/
