# ============================================================================
# route_repair.tcl : repair on the extracted, routed design
# ============================================================================

# ---- constraints on the routed layout -------------------------------------------
# The port budgets count from the mean register clock arrival, and sign-off
# takes its reference register afresh on the routed layout.  The reference of
# the tree stage moved by 0.1 ns at the top, which left a scan input short of
# hold, so the constraints are read again on extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_wires.spef
read_spef $::env(RESULTS_DIR)/5_2_route_wires.spef
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# ---- repair ---------------------------------------------------------------------
# Nets that detailed routing led round crowded places break slew and
# capacitance limits that the estimates did not foresee.  The tool's own
# routed repair mends them with timing, and routes and extracts again; with
# the stock tools this step is left out.
if {[info exists ::env(LAYOUT_ROUTED_REPAIR_TCL)]} {
  source $::env(LAYOUT_ROUTED_REPAIR_TCL)
}
