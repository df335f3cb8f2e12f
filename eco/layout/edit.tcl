# ============================================================================
# edit.tcl : functional ECO on the released top, up to global routing
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set eco_dir [file dirname [info script]]
source $eco_dir/common.tcl

set block [ord::get_db_block]
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}

# ---- edits ----------------------------------------------------------------------
# Each step is saved, and the global route follows every change in between.
global_route -start_incremental
set eco_step_count 0
foreach eco_step {remove insert place clock scan repair} {
  set eco_step_clock [clock seconds]
  source $eco_dir/$eco_step.tcl
  write_db $::env(RESULTS_DIR)/7_[incr eco_step_count]_$eco_step.odb
  puts "eco step $eco_step: [expr {[clock seconds] - $eco_step_clock}] s"
}

# ---- wires of the changed nets ---------------------------------------------------
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
}
set rerouted 0
dict for {net_name value} $::eco_touched {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco route: $rerouted nets lose their wires"

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
set out [open $::env(RESULTS_DIR)/eco_new_cells.tcl w]
puts $out "set eco_new_cells [list $new_cells]"
close $out

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# ---- judged at global route ----------------------------------------------------------
# Detailed routing starts only with setup within the flow's limit here.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_grt_limits.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/eco_grt_timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORTS_DIR)/eco_grt_timing.rpt
write_db $::env(RESULTS_DIR)/7_grt.odb
set worst [sta::worst_slack -max]
puts [format "eco route: setup worst slack %.3f ns at global route" $worst]
if {$worst < $::env(ROUTE_SETUP_LIMIT)} {
  error [format "eco route: setup misses by %.3f ns at global route" $worst]
}
