# ============================================================================
# route_antennas.tcl : antenna diodes at the partitions' edges
# ============================================================================

# The partition's abstract carries no antenna areas, so the top's check can't
# see a long top wire into a gate inside it, nor the partition's own wire
# into a top gate.  Every partition input gets a diode beside its pin, and
# every top gate that a partition output drives gets one beside it.  The
# trunk's short taps into the partitions' clock pins are kept as placed.
set common_dir [file normalize [file dirname [info script]]/../common]
source $common_dir/pins.tcl

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set count  0

proc add_diode {net x y} {
  upvar count count
  upvar diode diode
  set inst [odb::dbInst_create [ord::get_db_block] $diode "partition_diode_$count"]
  [$inst findITerm A] connect $net
  place_on_nearest_row $inst $x $y
  incr count
}

proc iterm_centre {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ---- partition pins and the gates they drive ---------------------------------------
# A diode beside a pin on the partition's north or south edge lands in the
# rows just outside it.  Pins on its west edge face a channel, so their
# diodes move to the nearest free rows when the cells are legalized.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rx_port"} {
    continue
  }
  set box [$inst getBBox]
  set y_low  [expr {[$box yMin] / double($dbu)}]
  set y_high [expr {[$box yMax] / double($dbu)}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    lassign [iterm_centre $iterm] x y
    set outside [expr {$y - $y_low < $y_high - $y ? $y_low - 4.0 : $y_high + 1.0}]
    if {[$iterm isInputSignal]} {
      add_diode $net $x $outside
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        lassign [iterm_centre $load] load_x load_y
        add_diode $net $load_x $load_y
      }
    }
  }
}
puts "route_antennas: $count diodes at the partitions' edges"

global_connect
detailed_placement
check_placement -verbose
