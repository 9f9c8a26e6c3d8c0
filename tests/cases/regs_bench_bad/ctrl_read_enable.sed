# A CTRL read returns ENABLE as sent to the core, not as written
s/OFFSET_CTRL: read_data = {31'd0, ctrl_q};/OFFSET_CTRL: read_data = {31'd0, enable_q};/
