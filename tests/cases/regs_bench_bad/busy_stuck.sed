# BUSY held at 1
s/assign busy = ctrl_q ||/assign busy = 1'b1 ||/
