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
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stage.spef
  read_spef $::env(RESULTS_DIR)/$stage.spef
}

# The model carries the block's internal clock latency in its arcs, not the
# source latency of the block's own constraints.
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
write_timing_model -scene $corner -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef

# ---- pin-to-gate delay ----------------------------------------------------------
# The top balances its trunk to the partition's clock gate, so the delay from
# the core_clk pin to the gate's clock pin goes beside the view.
source [file join [file dirname [info script]] cts_clock_procs.tcl]
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] != 1} {
  error "views: expected one clock gate, found [llength $gates]"
}
set delay [expr {[clock_arrival [get_pins [lindex $gates 0]/CLK] $corner] - [clock_arrival [get_ports core_clk] $corner]}]
set clock_file [open $::env(RESULTS_DIR)/${name}_${corner}_clock.tcl w]
puts $clock_file [format "set ::partition_gate_delay(%s) %.4f" $corner $delay]
close $clock_file
