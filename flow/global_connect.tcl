# Buffers added by port buffering and repair join the supply nets here.
global_connect
