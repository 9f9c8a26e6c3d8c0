# A STEPS write is taken while ENABLE is 1
s/if (write_steps && !ctrl_q && (ahb_hwdata\[15:0\] != 16'd0)) begin/if (write_steps \&\& (ahb_hwdata[15:0] != 16'd0)) begin/
