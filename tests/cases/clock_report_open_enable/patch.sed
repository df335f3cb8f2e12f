# The sched gate's enable is tied low, so it has no gating check left.
/\\u_gate_sched\.u_icg /,/;/s/\.GATE([^)]*)/.GATE(1'b0)/
