# ============================================================================
# pins.tcl : place port pins in rows along a die edge
# ============================================================================

# Ports of each name in the order given, bus bits from bit 0 up.
proc port_bits {names} {
  set block [ord::get_db_block]
  set result {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend result $name
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
        lappend bits [list $index [$bterm getName]]
      }
    }
    if {$bits eq {}} {
      error "pins: no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend result [lindex $bit 1]
    }
  }
  return $result
}

# Places pins one pitch apart from a start point along an edge, west to east
# on south and north edges, and north to south on west and east edges.
proc place_pin_line {pins edge start pitch layer} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x0 [expr {[$die xMin] / double($dbu)}]
  set y0 [expr {[$die yMin] / double($dbu)}]
  set x1 [expr {[$die xMax] / double($dbu)}]
  set y1 [expr {[$die yMax] / double($dbu)}]
  set position $start
  foreach pin $pins {
    switch $edge {
      south { set location [list $position $y0] }
      north { set location [list $position $y1] }
      west  { set location [list $x0 $position] }
      east  { set location [list $x1 $position] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    if {$edge eq "west" || $edge eq "east"} {
      set position [expr {$position - $pitch}]
    } else {
      set position [expr {$position + $pitch}]
    }
  }
  return $position
}

# Centre of a placed pin in microns.
proc pin_centre {name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Places a cell with its nearest site below a point, fixed.
proc place_cell_near {inst x y} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set target_x [expr {round($x * $dbu) - [$master getWidth] / 2}]
  set target_y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $target_y || $target_x < [$box xMin] ||
        $target_x + [$master getWidth] > [$box xMax]} {
      continue
    }
    set distance [expr {$target_y - [$box yMin]}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "place_cell_near: no row below $x $y for [$inst getName]"
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set snapped [expr {[$box xMin] + (($target_x - [$box xMin]) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $snapped [$box yMin]
  $inst setPlacementStatus FIRM
}

# Places a cell on the site of any row nearest to a point.
proc place_on_nearest_row {inst x y} {
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [[$inst getMaster] getWidth]
  set target_x [expr {round($x * $dbu) - $width / 2}]
  set target_y [expr {round($y * $dbu)}]
  set best {}
  foreach row [$block getRows] {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_x [expr {min(max($target_x, [$box xMin]), [$box xMax] - $width)}]
    set row_x [expr {[$box xMin] + (($row_x - [$box xMin]) / $site) * $site}]
    set distance [expr {abs($row_x - $target_x) + abs([$box yMin] - $target_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $row $row_x]
    }
  }
  lassign $best distance row row_x
  $inst setOrient [$row getOrient]
  $inst setLocation $row_x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
}
