# The STEPS transfer register loads on every write that sets ENABLE, without waiting for the echo
s/if (fab_rst_n && ctrl_send && ctrl_value && !enable_q) begin/if (fab_rst_n \&\& write_ctrl \&\& ahb_hwdata[0] \&\& !ctrl_q) begin/
