# A STEPS write also writes CTRL
s/assign write_ctrl = write_valid_q && (offset_q == OFFSET_CTRL);/assign write_ctrl = write_valid_q \&\& (offset_q == OFFSET_CTRL || offset_q == OFFSET_STEPS);/
