# ============================================================================
# route_check.tcl : judge the global route before detailed routing
# ============================================================================

# Global routing stops by itself where it finds no route (GRT-0116), and its
# congestion report goes to the log.  Detailed routing, which takes most of
# the run, also waits for setup within ROUTE_SETUP_LIMIT.
estimate_parasitics -global_routing
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3

set worst [sta::worst_slack -max]
puts [format "route_check: setup worst slack %.3f ns at global route" $worst]
if {$worst < $::env(ROUTE_SETUP_LIMIT)} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 3
  error [format "route_check: setup misses by %.3f ns at global route" $worst]
}
