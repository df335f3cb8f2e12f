# ============================================================================
# layout_route_repair.tcl : laypnr repair of the routed design
# ============================================================================

# laypnr repairs slew, capacitance, setup and hold on extracted parasitics,
# reroutes what it changed and keeps only rounds that gain.  Its repair of
# limits keeps a tenth in hand, as the routed detours in the top's east
# column left pins just over their slew limits without it.
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin $::routed_repair_setup_margin -hold_margin $::routed_repair_hold_margin -more_rounds \
  -design_args "-slew_margin 10 -cap_margin 10" \
  -extract_args "-ext_model_file $::routed_repair_rules"

# Keeps nets to a range of routing layers in later global and detailed routes.
proc confine_net_layers {names bottom top} {
  set_net_routing -layers $bottom-$top [get_nets $names]
}
