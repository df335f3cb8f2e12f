# ============================================================================
# cts_shift.tcl : setup repair under the shift constraints
# ============================================================================

# The flow times the functional mode, where test_mode holds the reset
# synchronizers in the path.  In shift the reset port reaches every reset pin
# through the bypass, bounded to 7.8 ns, which only these constraints time.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
write_db $::env(RESULTS_DIR)/4_cts.odb
