# ============================================================================
# netlist.tcl : connectivity of the resynthesized top for the ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_NETLIST_NAME) $::env(ECO_NETLIST_SDC)

source [file join [file dirname [info script]] common.tcl]
set block [ord::get_db_block]

# ---- instances --------------------------------------------------------------
# One line an instance: name, master, kind, and its connected pins with their
# direction and net.
set out [open $::env(RESULTS_DIR)/eco_netlist.tcl w]
puts $out "set eco_cells \{"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [eco_kind $master]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    lappend pins [[$iterm getMTerm] getName] $direction [$net getName]
  }
  puts $out "  [list [list [$inst getName] [$master getName] $kind $pins]]"
}
puts $out "\}"

# ---- ports ------------------------------------------------------------------
puts $out "set eco_ports \{"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out "  [list [list [$bterm getName] [string tolower [$bterm getIoType]] [$net getName]]]"
}
puts $out "\}"
close $out

puts "eco netlist: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
