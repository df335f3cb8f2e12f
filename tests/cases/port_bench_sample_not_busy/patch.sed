# busy leaves out a sample still in DC removal or the canceller, so the
# port's gate can close with its canc_code update half done.
s/ | flushing | sample_busy |/ | flushing |/
