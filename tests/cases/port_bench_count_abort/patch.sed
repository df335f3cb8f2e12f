# RESULTS also counts a result taken at an abort.
s/end else if (taken \&\& !abort) begin/end else if (taken) begin/
