# Take the reset out of res_valid's flop
s/^      head_valid_q <= 1'b0;$/      head_valid_q <= head_valid_q;/
