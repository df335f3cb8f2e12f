# The crossbar never raises align_error.
s/align_error <= align_error | misaligned;/align_error <= align_error;/
