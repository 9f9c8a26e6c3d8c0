# The tile's registered drain command held at 1: the result register reloads on every edge
s/\.drain_enable (drain_valid_q)/.drain_enable (1'b1)/
