# BUSY leaves out the CTRL value in flight and the pending one, so it can fall before the echo
s/assign busy = ctrl_q || ctrl_pending_q || ctrl_outstanding || active_sync;/assign busy = ctrl_q || active_sync;/
