# A STEPS write of 0 is taken
s/if (write_steps && !ctrl_q && (ahb_hwdata\[15:0\] != 16'd0)) begin/if (write_steps \&\& !ctrl_q) begin/
