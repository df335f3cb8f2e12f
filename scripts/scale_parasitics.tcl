# ============================================================================
# scale_parasitics.tcl : one level's parasitics for each timing corner
# ============================================================================

# Usage: tclsh scale_parasitics.tcl NOMINAL.spef OUTPUT_STEM CORNER...
# writes OUTPUT_STEM_CORNER.spef with the corner's capacitance scale.
source [file join [file dirname [info script]] .. flow common corner_parasitics.tcl]

lassign $argv spef stem
foreach corner [lrange $argv 2 end] {
  if {![dict exists $::corner_capacitance $corner]} {
    error "scale_parasitics: no capacitance scale for corner $corner"
  }
  set scale [dict get $::corner_capacitance $corner]
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > ${stem}_$corner.spef
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" ${stem}_$corner.spef} count] || $count != 1} {
    error "scale_parasitics: $spef has no unit line '*C_UNIT 1 PF' to scale"
  }
}
