# A CTRL value is sent without waiting for the echo of the last one
s/assign ctrl_outstanding = ctrl_request_q ^ ctrl_ack_sync;/assign ctrl_outstanding = 1'b0;/
