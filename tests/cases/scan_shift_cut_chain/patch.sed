# The ADC clock chain is cut at the capture synchronizer: its scan input is
# tied low.
/\\u_capture\.u_run_sync\.meta\$_DFF/,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
