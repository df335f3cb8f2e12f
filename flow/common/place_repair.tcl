# ============================================================================
# place_repair.tcl : setup repair on the legal placement
# ============================================================================

# Setup is repaired once on the placed design, with wires estimated from the
# placement, so that the tree starts from a layout that meets its period.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.0 -skip_last_gasp

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
