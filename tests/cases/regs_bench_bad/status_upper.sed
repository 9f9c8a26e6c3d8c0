# STATUS reads with bit 2 set
s/OFFSET_STATUS: read_data = {30'd0, in_reset_sync, busy};/OFFSET_STATUS: read_data = {30'd1, in_reset_sync, busy};/
