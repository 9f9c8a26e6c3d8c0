# Every OKAY transfer ends with HRESP high
s/hresp_q <= !hreadyout_q;/hresp_q <= 1'b1;/
