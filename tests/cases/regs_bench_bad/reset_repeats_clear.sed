# A fab reset sets the FLAGS clear request to the acknowledge seen so far, as the register block once did
s/assign requests_define = !fab_rst_n && !fab_run_q && in_reset_sync;/assign requests_define = !fab_rst_n;/
s/      clear_request_q <= 1'b0;/      clear_request_q <= clear_ack_seen_q;/
