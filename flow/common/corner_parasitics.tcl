# ============================================================================
# corner_parasitics.tcl : extracted wires scaled to each timing corner
# ============================================================================

# Sign-off extracts the wires once and scales their capacitance by corner,
# 12% above nominal at the slow corner and 12% below at the fast one.  The
# flow reads its extraction the same way: on nominal wires alone the top's
# sign-off setup slack came out 0.43 ns below the flow's on the long wires
# from the partitions' register answers.
set ::corner_capacitance [dict create slow 1.12 typ 1.00 fast 0.88]

proc read_corner_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    if {![dict exists $::corner_capacitance $corner]} {
      error "corner_parasitics: no capacitance scale for corner $corner"
    }
    set scale [dict get $::corner_capacitance $corner]
    set scaled [file rootname $spef]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled} count] || $count != 1} {
      error "corner_parasitics: $spef has no unit line '*C_UNIT 1 PF' to scale"
    }
    read_spef -corner $corner $scaled
  }
}

# Extraction rules of one corner: the nominal rules with their coupling and
# fringe capacitance scaled, for steps that estimate or extract with one set
# of rules.
proc write_corner_rules {corner file} {
  set scale [dict get $::corner_capacitance $corner]
  exec awk -v scale=$scale {
    /^DIST count/ { table = 1; print; next }
    /^END DIST/   { table = 0; print; next }
    table && NF == 4 { printf "%s %.6g %.6g %s\n", $1, $2 * scale, $3 * scale, $4; next }
    { print }
  } $::env(RCX_RULES) > $file
}
