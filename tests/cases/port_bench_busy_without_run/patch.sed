# busy follows run_q only during a capture, so a lone sample delivered as the
# registered cap_run falls is left at the FIFO output when the gate closes.
s/| sample_busy | run_q;/| sample_busy | (capture_active \& run_q);/
