# ============================================================================
# report_stage.tcl : timing, area, DEF and netlist of a saved stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE_NAME)
load_design $stage.odb $stage.sdc

if {[llength [all_clocks]] == 0} {
  error "report_stage: the constraints define no clock"
}
if {[string match 3_* $stage]} {
  estimate_parasitics -placement
} elseif {[string match 4_* $stage]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} elseif {[regexp {^[56]_} $stage]} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stage.spef
  source [file join [file dirname [info script]] corner_parasitics.tcl]
  read_corner_parasitics $::env(RESULTS_DIR)/$stage.spef

  # The port budgets count from the register nearest the mean clock
  # arrival, and the stage's written constraints keep the one chosen before
  # the routed repair.  At the top that register came out 0.26 ns earlier
  # than the launch of scan_out[23], which then read 0.002 ns short where
  # sign-off found it met.  The level's constraints are read again on the
  # extracted wires, as sign-off reads them, and the wires after them.
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  read_corner_parasitics $::env(RESULTS_DIR)/$stage.spef
}

# ---- timing -------------------------------------------------------------------
set report $::env(REPORTS_DIR)/${stage}_timing.rpt
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 30 -endpoint_path_count 1 \
    -sort_by_slack -format end >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $::env(REPORTS_DIR)/${stage}_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 >> $::env(REPORTS_DIR)/${stage}_paths.rpt

# Tool's own summary of the failing paths, where it has one.
if {[info exists ::env(LAYOUT_REPORT_TCL)]} {
  source $::env(LAYOUT_REPORT_TCL)
}

# Clock figures once the tree stands.
if {[regexp {^[456]_} $stage]} {
  source [file join [file dirname [info script]] clock_report.tcl]
}

# ---- area -------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open ${stage}_summary.txt w]
puts $summary [format "%-22s %s" stage $stage]
puts $summary [format "%-22s %d" cells $cells]
puts $summary [format "%-22s %.0f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %.0f" macro_area_um2 $macro_area]
puts $summary [format "%-22s %.0f" core_area_um2 $core_area]
puts $summary [format "%-22s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-22s %.3f" setup_worst_slack_ns [sta::worst_slack -max]]
puts $summary [format "%-22s %.3f" setup_tns_ns [sta::total_negative_slack -max]]
puts $summary [format "%-22s %.3f" hold_worst_slack_ns [sta::worst_slack -min]]
close $summary
puts [exec cat ${stage}_summary.txt]

# ---- hand-over files ------------------------------------------------------------
write_def $stage.def
write_verilog $stage.v
