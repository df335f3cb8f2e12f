# ============================================================================
# route.tcl : detailed routing, routed repair and fill of the ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_grt.odb 6_final.sdc
set eco_dir [file dirname [info script]]
source $eco_dir/common.tcl
source $::env(RESULTS_DIR)/eco_fill.tcl

set block [ord::get_db_block]

# Released cells are locked for the whole step, so that the diodes and
# buffers that repairs add cannot push them aside.
source $::env(RESULTS_DIR)/eco_new_cells.tcl
lock_released $block $eco_new_cells

# ---- detailed routing -----------------------------------------------------------
# The nets without wires are routed; the rest keep theirs unless the router
# must move them aside.
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1]
set ::all_args $route_args
detailed_route {*}$route_args
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# ---- routed repair --------------------------------------------------------------
# The level's routed repair runs on extracted wires with the flow's rules and
# margins, with the released cells held, so that only new cells are sized and
# only new buffers are added.
set common_dir [file normalize $eco_dir/../../flow/common]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_route.spef
source $common_dir/corner_parasitics.tcl
read_corner_parasitics $::env(RESULTS_DIR)/eco_route.spef
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set ::routed_repair_rules $::env(RESULTS_DIR)/rules_slow.rules
write_corner_rules slow $::routed_repair_rules
set ::routed_repair_hold_margin 0.08
set ::routed_repair_setup_margin 0.1

set new [dict create]
foreach name $eco_new_cells {
  dict set new $name 1
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[eco_kind [$inst getMaster]] in {logic register} && ![dict exists $new [$inst getName]]} {
    lappend held_cells $inst
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
if {[info exists ::env(LAYOUT_ROUTED_REPAIR_TCL)]} {
  source $::env(LAYOUT_ROUTED_REPAIR_TCL)
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
source $common_dir/route_mend.tcl

unlock_released
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco route: the design has unrouted nets"
}

# ---- fill -----------------------------------------------------------------------
# Released fill goes back under its own name wherever no cell took its sites;
# the gaps left are filled anew.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set db [ord::get_db]
foreach record $eco_fill {
  lassign $record name master location orient
  set cell [$db findMaster $master]
  lassign $location x y
  set right [expr {$x + [$cell getWidth]}]
  set free 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement
global_connect
puts "eco fill: $restored of [llength $eco_fill] released fill cells back in place"

write_db $::env(RESULTS_DIR)/5_route.odb
