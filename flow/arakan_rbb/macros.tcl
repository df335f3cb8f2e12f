# ============================================================================
# macros.tcl : partitions in a row and the east column's SRAM pairs
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row   3.78
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc insts_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lsort -index 0 $found
}

# ---- partitions ---------------------------------------------------------------
# Four partitions stand in port order, west to east, all R0, with equal
# channels between them.  They sit a few rows above the south core edge, so
# that the buffers of the ADC and canceller pins find rows right between the
# die pins and the partition pins.
set channel $::env(PARTITION_CHANNEL)
set partition_y [expr {$core_y0 + $::env(PARTITION_SOUTH_ROWS) * $row}]
set x $core_x0
foreach port {0 1 2 3} {
  set inst [$block findInst u_port$port]
  if {$inst eq "NULL"} {
    error "macros: no partition u_port$port"
  }
  lassign [size_of $inst] width height
  place_macro -macro_name u_port$port -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
  if {$port < 3} {
    create_blockage -region [list $x $core_y0 [expr {$x + $channel}] [expr {$partition_y + $height}]]
    set x [expr {$x + $channel}]
  }
}
set column_x0 $x
set column_y1 [expr {$partition_y + $height}]

# ---- east column ----------------------------------------------------------------
# Three facing pairs stand flush with the east core edge, each with its lower
# SRAM mirrored so that both pin rows face a band of registers.  From the
# strip down: EPC records 0 and 2, records 1 and 3, then the report queue
# under the hash index, next to the AHB logic at the column's south end.
# Records 0 and 2 hold the high half of every record and 1 and 3 the low
# half, so each band takes one half's write data and read mux whole.  Paired
# 0 with 1 and 2 with 3, all 128 write bits and the read data of the lower
# pair ran between the bands, over TopMetal1 and the narrow corridor west of
# the SRAMs, and global routing overflowed there.
set records [insts_of RM_IHPSG13_1P_512x64*]
set index   [insts_of RM_IHPSG13_1P_512x32*]
set queue   [insts_of RM_IHPSG13_2P_512x32*]
if {[llength $records] != 4 || [llength $index] != 1 || [llength $queue] != 1} {
  error "macros: expected four record SRAMs, one index and one queue"
}
set pairs [list \
  [list [lindex $records 0] [lindex $records 2]] \
  [list [lindex $records 1] [lindex $records 3]] \
  [list [lindex $queue 0] [lindex $index 0]]]

set band_rows 14
set pair_gap_rows 3
set top_y [expr {$core_y0 + floor(($column_y1 - $core_y0) / $row) * $row}]
foreach pair $pairs {
  lassign $pair lower upper
  lassign [size_of [lindex $lower 1]] lower_width lower_height
  lassign [size_of [lindex $upper 1]] upper_width upper_height
  set upper_y [expr {$core_y0 + floor(($top_y - $upper_height - $core_y0) / $row) * $row}]
  set lower_y [expr {$upper_y - $band_rows * $row - $lower_height}]
  place_macro -macro_name [lindex $upper 0] -orientation R0 -exact \
    -location [list [expr {floor(($core_x1 - $upper_width) / 0.48) * 0.48}] $upper_y]
  place_macro -macro_name [lindex $lower 0] -orientation MX -exact \
    -location [list [expr {floor(($core_x1 - $lower_width) / 0.48) * 0.48}] $lower_y]
  [lindex $upper 1] setPlacementStatus FIRM
  [lindex $lower 1] setPlacementStatus FIRM
  set top_y [expr {$lower_y - $pair_gap_rows * $row}]
}
puts "macros: column from x $column_x0, lowest pair at y [format %.2f $lower_y]"
