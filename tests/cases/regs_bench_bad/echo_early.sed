# The echo is taken straight from the request synchronizer, so the next value can follow within a core cycle
s/\.async_in (ctrl_echo_q\[2\]),/.async_in (ctrl_request_sync),/
