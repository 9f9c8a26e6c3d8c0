# A CTRL write is sent one fab cycle after its data phase even when nothing is in flight
s/assign ctrl_send = (write_ctrl || ctrl_pending_q) && !ctrl_outstanding && !handshakes_busy;/assign ctrl_send = ctrl_pending_q \&\& !ctrl_outstanding \&\& !handshakes_busy;/
