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
source [file join [file dirname [info script]] corner_parasitics.tcl]
read_corner_parasitics $::env(RESULTS_DIR)/5_2_route_wires.spef
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# ---- slow-corner extraction rules ---------------------------------------------------
# The routed repair extracts again after each round, with one set of rules
# for every corner.  It gets the slow corner's, with coupling and fringe
# capacitance 12% above nominal as sign-off extracts them, so that setup is
# repaired on the wires that sign-off times.  Hold, judged at the fast
# corner, then reads slower wires than sign-off does, and its margin is
# widened to cover that.
set ::routed_repair_rules $::env(RESULTS_DIR)/rules_slow.rules
write_corner_rules slow $::routed_repair_rules
set ::routed_repair_hold_margin 0.08

# Sign-off's extraction read the top's always-on trunk branch at 0.21 pF
# where the flow's reads 0.30 pF, which moves capture clocks by up to 0.3 ns
# between the two, so setup is repaired to 0.1 ns in hand.
set ::routed_repair_setup_margin 0.1

# ---- SRAM clocks ----------------------------------------------------------------
# The SRAM clock pins are trimmed ahead of the repair, so that hold into the
# SRAMs is repaired against the clocks that stay.  Trimmed after it, in
# release 2.0, a snapshot bank's address pins kept 0.013 ns of hold at
# sign-off, and the narrower partition's first layout missed by 0.111 ns.
source [file join [file dirname [info script]] route_sram_clock.tcl]

# ---- repair ---------------------------------------------------------------------
# Nets that detailed routing led round crowded places break slew and
# capacitance limits that the estimates did not foresee.  The tool's own
# routed repair mends them with timing, and routes and extracts again; with
# the stock tools this step is left out.
if {[info exists ::env(LAYOUT_ROUTED_REPAIR_TCL)]} {
  source $::env(LAYOUT_ROUTED_REPAIR_TCL)
}

source [file join [file dirname [info script]] route_mend.tcl]
