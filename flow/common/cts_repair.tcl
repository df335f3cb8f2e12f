# ============================================================================
# cts_repair.tcl : SRAM clocks and timing repair on the built tree
# ============================================================================

set common_dir [file dirname [info script]]
if {[info exists ::sram_clock_pins]} {
  source $common_dir/cts_sram_clock.tcl
}

# ---- constraints on the built tree -------------------------------------------
# The port budgets count from the mean register clock arrival, which exists
# only now, so the level's own constraints are read again.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---- repair -------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
