# SUPPLY PINS
# Buffers added by repair join the supply nets at once, not only at the end of the flow.
global_connect
