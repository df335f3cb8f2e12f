# ============================================================================
# rows.tcl : top rows around macros and under the partitions
# ============================================================================

source [file normalize [file dirname [info script]]/../common/rows.tcl]

# ---- port buffer rows -------------------------------------------------------
# Cutting takes the rows below the partitions as well, so they are laid again
# under each partition, stopping one row short of it.
set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set site_height [$site getHeight]
set core_y0 [[$block getCoreArea] yMin]

foreach port {0 1 2 3} {
  set box [[$block findInst u_port$port] getBBox]
  set sites [expr {[$box dx] / $site_width}]
  set count [expr {([$box yMin] - $core_y0) / $site_height - 1}]
  for {set index 0} {$index < $count} {incr index} {
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block "ROW_PORT${port}_$index" $site [$box xMin] \
      [expr {$core_y0 + $index * $site_height}] $orient HORIZONTAL $sites $site_width
  }
}
