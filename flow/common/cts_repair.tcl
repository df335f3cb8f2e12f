# ============================================================================
# cts_repair.tcl : SRAM clocks and timing repair on the built tree
# ============================================================================

set common_dir [file dirname [info script]]
source $common_dir/pins.tcl
if {[info exists ::sram_clock_pins]} {
  source $common_dir/cts_sram_clock.tcl
}

# ---- gates at a tree's root -----------------------------------------------------
# The tree builder leaves local clock gates on the net that it starts from,
# beside its own first buffers, and a clock pin then drove 9 loads against
# the library's fanout limit of 8.  Where a clock net has more than 8 loads,
# its gates move behind one buffer of their own, placed at their centre.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [llength [$net getBTerms]] == 0} {
    continue
  }
  set loads {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_antenna* [$master getName]]} {
      continue
    }
    lappend loads $iterm
    if {[$master getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $iterm
    }
  }
  if {[llength $loads] <= 8 || [llength $gates] < 2} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $gates {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
  }
  set name gate_feed_[incr moved]
  set feed_net [odb::dbNet_create $block $name]
  $feed_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $feed_net
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $feed_net
  }
  place_on_nearest_row $buffer [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]
  puts "cts_repair: [llength $gates] clock gates of [$net getName] behind $name"
}

# ---- constraints on the built tree -------------------------------------------
# The port budgets count from the mean register clock arrival, which exists
# only now, so the level's own constraints are read again.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---- repair -------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
