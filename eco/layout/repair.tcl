# ============================================================================
# repair.tcl : slew, load and timing of the new logic before routing
# ============================================================================

set block [ord::get_db_block]
source $::env(RESULTS_DIR)/eco_added.tcl
source $::env(RESULTS_DIR)/eco_clock.tcl

# ---- released cells and nets stay ----------------------------------------------
# Repairs size and buffer only the new cells, so the released cells keep
# their cell and place.
set new [dict create]
foreach name [concat $eco_added $eco_clock_buffers] {
  dict set new $name 1
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new [$inst getName]] && [eco_kind [$inst getMaster]] in {logic register}} {
    lappend held_cells $inst
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 1
}

# ---- repair ---------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
lock_released $block [concat $eco_added $eco_clock_buffers]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1

set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend repair_cells [$inst getName]
  }
}
unlock_released
lock_released $block [concat $eco_added $eco_clock_buffers $repair_cells]
detailed_placement
unlock_released
check_placement

foreach inst $held_cells {
  $inst setDoNotTouch 0
}

set out [open $::env(RESULTS_DIR)/eco_repair.tcl w]
puts $out "set eco_repair_cells [list $repair_cells]"
close $out
puts "eco repair: [llength $repair_cells] buffers added"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
