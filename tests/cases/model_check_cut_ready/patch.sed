# The result-ready input drives nothing inside the partition, so flat timing
# has no path through it where the model still has its checks.
s/\.A(corr_ready)/.A(1'b0)/
