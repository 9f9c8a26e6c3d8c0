# The STEPS transfer register loads on every accepted STEPS write, not only with a value sent to the core
s/if (ctrl_raise) begin/if (write_steps \&\& !ctrl_q \&\& (ahb_hwdata[15:0] != 16'd0)) begin/
s/steps_transfer_q <= steps_q;/steps_transfer_q <= ahb_hwdata[15:0];/
