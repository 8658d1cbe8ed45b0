# Buffers that placement, port buffering and repair added join the supplies here.
global_connect
