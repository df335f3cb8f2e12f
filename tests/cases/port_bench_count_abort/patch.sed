# RESULTS also counts a result taken at an abort, and its clock gate opens
# for it.
s/end else if (taken \&\& !abort) begin/end else if (taken) begin/
s/| (taken \& ~abort) | sample_valid),/| taken | sample_valid),/
