# ============================================================================
# scan_swap.tcl : replace every register by its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

array set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]

# ---- swap -----------------------------------------------------------------
# The scan data input starts on the register's own D net, which leaves the
# function alone until the chains are stitched after a first placement.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![info exists scan_twin($old_master)]} {
    continue
  }
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set data_net [dict get $nets D]

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_twin($old_master)] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect $data_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  incr swapped
}

puts "scan_swap: $swapped registers replaced by scan registers"
