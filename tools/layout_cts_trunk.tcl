# ============================================================================
# layout_cts_trunk.tcl : laypnr layers of the clock trunk nets
# ============================================================================

# laypnr's own command holds the trunk's branches to Metal5 and TopMetal1,
# which the global and detailed router and the estimates then keep to.
set_net_routing -layers Metal5-TopMetal1 [get_nets $::trunk_nets]
