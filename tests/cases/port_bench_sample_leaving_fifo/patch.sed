# busy leaves out a sample leaving the FIFO, so the gate skips an edge after a
# lone sample delivered as the registered cap_run falls and its code is late.
s/(fifo_valid | dc_busy | canc_busy)/(dc_busy | canc_busy)/
