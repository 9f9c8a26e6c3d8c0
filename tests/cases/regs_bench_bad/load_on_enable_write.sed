# The STEPS transfer register loads on every write that sets ENABLE, without waiting for the echo
s/assign ctrl_raise = ctrl_send && ctrl_value && !enable_q;/assign ctrl_raise = write_ctrl \&\& ahb_hwdata[0] \&\& !ctrl_q;/
