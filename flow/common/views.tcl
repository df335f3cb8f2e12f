# ============================================================================
# views.tcl : abstract and one corner's timing view of a block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage  $::env(VIEW_SOURCE)
set corner $::env(CORNERS)
load_design $stage.odb $stage.sdc

if {[string match 3_* $stage]} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
}

# The model carries the block's internal clock latency in its arcs, not the
# source latency of the block's own constraints.
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
write_timing_model -scene $corner -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
