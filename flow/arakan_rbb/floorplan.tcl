# ============================================================================
# floorplan.tcl : top scan cells and regional clock gates
# ============================================================================

set common_dir [file normalize [file dirname [info script]]/../common]
source $common_dir/pins.tcl
source $common_dir/scan_swap.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---- strip ------------------------------------------------------------------
# The strip runs over the full width north of the partitions.
set partition_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rx_port"} {
    set partition_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  }
}
if {$partition_height == 0.0} {
  error "floorplan: no rx_port instance"
}
set core_x0  [expr {[$core xMin] / double($dbu)}]
set core_x1  [expr {[$core xMax] / double($dbu)}]
set strip_y0 [expr {[$core yMin] / double($dbu) + $::env(PARTITION_SOUTH_ROWS) * 3.78 + $partition_height}]
set strip_y1 [expr {[$core yMax] / double($dbu)}]
set strip_middle [expr {($strip_y0 + $strip_y1) / 2.0}]

# ---- regional gates -----------------------------------------------------------
# The combine gate sits at the centre of the strip, under the core_clk pin,
# and the sched gate at its east end next to the scheduler and inventory.
proc gate_of {wrapper} {
  set inst [[ord::get_db_block] findInst "$wrapper.u_icg"]
  if {$inst eq "NULL"} {
    error "floorplan: no clock gate $wrapper.u_icg"
  }
  return $inst
}
place_cell_near [gate_of u_gate_combine] [expr {($core_x0 + $core_x1) / 2.0}] $strip_middle
place_cell_near [gate_of u_gate_sched] [expr {$core_x1 - 20.0}] $strip_middle
