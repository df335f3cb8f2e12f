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
set scale [dict get $::corner_capacitance slow]
exec awk -v scale=$scale {
  /^DIST count/ { table = 1; print; next }
  /^END DIST/   { table = 0; print; next }
  table && NF == 4 { printf "%s %.6g %.6g %s\n", $1, $2 * scale, $3 * scale, $4; next }
  { print }
} $::env(RCX_RULES) > $::routed_repair_rules
set ::routed_repair_hold_margin 0.08

# ---- repair ---------------------------------------------------------------------
# Nets that detailed routing led round crowded places break slew and
# capacitance limits that the estimates did not foresee.  The tool's own
# routed repair mends them with timing, and routes and extracts again; with
# the stock tools this step is left out.
if {[info exists ::env(LAYOUT_ROUTED_REPAIR_TCL)]} {
  source $::env(LAYOUT_ROUTED_REPAIR_TCL)
}

source [file join [file dirname [info script]] route_sram_clock.tcl]
