# BUSY and CORE_IN_RESET swapped in STATUS
s/OFFSET_STATUS: read_data = {30'd0, in_reset_sync, busy};/OFFSET_STATUS: read_data = {30'd0, busy, in_reset_sync};/
