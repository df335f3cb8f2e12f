# ============================================================================
# macros.tcl : snapshot SRAM pair against the east edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_512x32* [[$inst getMaster] getName]]} {
    lappend banks [list [$inst getName] $inst]
  }
}
if {[llength $banks] != 2} {
  error "macros: expected two snapshot SRAMs, found [llength $banks]"
}
set banks [lsort -index 0 $banks]

# ---- facing pair ------------------------------------------------------------
# Bank 0 sits mirrored below bank 1, so both pin rows face the register band
# between them.  The upper bank starts on a row edge, and the band keeps
# eleven full rows once the rows are cut 2 um clear of both banks.  The pair stands flush with the east core edge, at about
# three fifths of the height, with the ADC path south of it and the
# correlator around and north of it.
set master [[lindex $banks 0 1] getMaster]
set width  [expr {[$master getWidth]  / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set row    3.78
set band_rows 14

set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set pair_height [expr {2 * $height + $band_rows * $row}]
set lower_y [expr {$core_y0 + round((0.60 * ($core_y1 - $core_y0) - $pair_height / 2.0) / $row) * $row}]
set upper_y [expr {$core_y0 + (ceil(($lower_y + $height - $core_y0) / $row) + $band_rows) * $row}]
set pair_x  [expr {floor(($core_x1 - $width) / 0.48) * 0.48}]

place_macro -macro_name [lindex $banks 0 0] -location [list $pair_x $lower_y] -orientation MX -exact
place_macro -macro_name [lindex $banks 1 0] -location [list $pair_x $upper_y] -orientation R0 -exact
foreach bank $banks {
  [lindex $bank 1] setPlacementStatus FIRM
  puts "macros: [lindex $bank 0] at [[lindex $bank 1] getOrient] [[[lindex $bank 1] getBBox] xMin] [[[lindex $bank 1] getBBox] yMin]"
}
