# ============================================================================
# route_prepare.tcl : trunk layers and partition diodes before routing
# ============================================================================

# ---- trunk layers ---------------------------------------------------------------
# The branches' layer range is not kept in the database, so the tool's hook
# sets it again for the routers; their rule (clock_trunk) is kept.
set ::trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match clock_trunk* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
    lappend ::trunk_nets [$net getName]
  }
}
if {[info exists ::env(LAYOUT_TRUNK_TCL)]} {
  source $::env(LAYOUT_TRUNK_TCL)
}
puts "route_prepare: [llength $::trunk_nets] trunk nets on Metal5 and TopMetal1"

source [file join [file dirname [info script]] route_antennas.tcl]
