# A fab reset sets the FLAGS clear request to the acknowledge seen so far, as the register block once did
/    if (handshakes_define) begin/{
N
s/    if (handshakes_define) begin\n      clear_request_q <= 1'b0;/    if (!fab_rst_n) begin\n      clear_request_q <= clear_ack_seen_q;/
}
