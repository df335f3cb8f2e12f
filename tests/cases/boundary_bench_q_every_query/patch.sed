# Every QUERY loads Qfp and Q from QCFG.Q, so at Q = 0 the adjust after a
# collided slot never reaches the next round.
s/wire        q_from_cfg   = start_round | q_load;/wire        q_from_cfg   = 1'b1;/
