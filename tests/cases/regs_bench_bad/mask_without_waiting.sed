# FLAGS masks the last clear's bits whenever the acknowledge differs from the request, as before the handshake define
s/(clear_mask_q & {2{clear_outstanding \&\& clear_waiting_q}})/(clear_mask_q \& {2{clear_outstanding}})/
