# A fab reset holds ENABLE at 1 until it ends
0,/      enable_q <= 1'b0;/s//      enable_q <= 1'b1;/
