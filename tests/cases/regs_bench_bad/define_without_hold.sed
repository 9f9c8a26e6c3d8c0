# A fab reset that sees CORE_IN_RESET sets the request toggles to 0 without the core's hold, as the register block once did
s/  assign handshakes_define = define_request_q && held_seen_q;/  assign handshakes_define = !fab_rst_n \&\& !fab_run_q \&\& in_reset_sync;/
s/  assign handshakes_busy = define_request_q || held_seen_q;/  assign handshakes_busy = 1'b0;/
