# ============================================================================
# cts_trunk.tcl : core_clk trunk to the partitions and regional gates
# ============================================================================

set common_dir [file normalize [file dirname [info script]]/../common]
source $common_dir/pins.tcl
source $common_dir/cts_clock_procs.tcl
source $common_dir/cts_sram_detach.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Pin-to-gate delay of the partition at each corner, from its views.
foreach file [lsearch -all -inline -glob $::env(PARTITION_VIEWS) *_clock.tcl] {
  source $file
}

# ---- ends of the trunk ----------------------------------------------------------
# Each end gets a tap buffer beside it: the four partitions' core_clk pins,
# the combine and sched gates, and the always-on registers, whose tap net is
# left to the tree builder.
set clock_net [[$block findBTerm core_clk] getNet]
set strip_y0 0.0
foreach port {0 1 2 3} {
  set inst [$block findInst u_port$port]
  set strip_y0 [expr {max($strip_y0, [[$inst getBBox] yMax] / double($dbu))}]
}

set ends {}
foreach port {0 1 2 3} {
  set iterm [[$block findInst u_port$port] findITerm core_clk]
  set box [$iterm getBBox]
  dict set ends port$port sinks [list $iterm]
  dict set ends port$port at [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$strip_y0 + 6.0}]]
  dict set ends port$port pin [get_pins u_port$port/core_clk]
}
foreach region {combine sched} {
  set gate [$block findInst u_gate_$region.u_icg]
  set box [$gate getBBox]
  dict set ends $region sinks [list [$gate findITerm CLK]]
  dict set ends $region at [list [expr {[$box xMin] / double($dbu) - 8.0}] [expr {[$box yMin] / double($dbu)}]]
  dict set ends $region pin [get_pins u_gate_$region.u_icg/CLK]
}

# The always-on tap stands at the middle of its registers.
set always_on {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$inst getName] in {u_gate_combine.u_icg u_gate_sched.u_icg}} {
    continue
  }
  lappend always_on $iterm
  set box [[$iterm getInst] getBBox]
  set sum_x [expr {$sum_x + [$box xMin] / double($dbu)}]
  set sum_y [expr {$sum_y + [$box yMin] / double($dbu)}]
}
dict set ends always_on sinks $always_on
dict set ends always_on at [list [expr {$sum_x / [llength $always_on]}] [expr {$sum_y / [llength $always_on]}]]

# ---- cells and nets ----------------------------------------------------------------
proc trunk_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSigType CLOCK
  return $net
}

proc trunk_cell {name master input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_on_nearest_row $inst $x $y
  return $inst
}

# ---- root and branches ---------------------------------------------------------------
# The root buffer stands under the north pin and drives one branch buffer for
# each end, all in a row below it.  Each branch runs along the strip to its
# end's tap buffer.
lassign [pin_centre core_clk] pin_x pin_y
set root_net [trunk_net clock_trunk]
set root [trunk_cell clock_trunk_root sg13g2_buf_16 $clock_net $root_net $pin_x [expr {$pin_y - 12.0}]]

set index 0
set names [dict keys $ends]
foreach name $names {
  set branch_net [trunk_net clock_trunk_$name]
  set tap_net    [trunk_net clock_tap_$name]
  foreach iterm [dict get $ends $name sinks] {
    $iterm disconnect
    $iterm connect $tap_net
  }
  set x [expr {$pin_x + ($index - ([llength $names] - 1) / 2.0) * 16.0}]
  set y [expr {$pin_y - 24.0}]
  dict set ends $name branch [trunk_cell clock_trunk_${name}_branch sg13g2_buf_16 $root_net $branch_net $x $y]
  dict set ends $name pads {}
  dict set ends $name spot [list $x [expr {$y - 8.0}]]
  lassign [dict get $ends $name at] tap_x tap_y
  dict set ends $name tap [trunk_cell clock_trunk_${name}_tap sg13g2_buf_8 $branch_net $tap_net $tap_x $tap_y]
  incr index
}

# ---- routing rule ---------------------------------------------------------------------
# The branches run on Metal5 along the strip and TopMetal1 across it, at double
# width and spacing.  The tool's own hook holds them to those layers.
create_ndr -name clock_trunk -width {Metal5 *2 TopMetal1 *2} -spacing {Metal5 *2 TopMetal1 *2}
set ::trunk_nets [list clock_trunk]
foreach name $names {
  lappend ::trunk_nets clock_trunk_$name
}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
if {[info exists ::env(LAYOUT_TRUNK_TCL)]} {
  source $::env(LAYOUT_TRUNK_TCL)
}

# ---- balance ---------------------------------------------------------------------------
# Each end's arrival at the slow corner is taken at its gate: a partition's
# pin plus its pin-to-gate delay, or the clock pin of a top gate.  The
# always-on end is its tap's output, which the tree builder extends.  An early
# branch gets a smaller branch buffer, then pad buffers ahead of it.
proc end_arrival {ends name {scene slow}} {
  if {$name eq "always_on"} {
    return [clock_arrival [get_pins [[dict get $ends $name tap] getName]/X] $scene]
  }
  set at [clock_arrival [dict get $ends $name pin] $scene]
  if {[string match port* $name]} {
    set at [expr {$at + $::partition_gate_delay($scene)}]
  }
  return $at
}

proc set_branch {ends name size pads} {
  set block [ord::get_db_block]
  set branch [dict get $ends $name branch]
  set input [$branch findITerm A]
  $input disconnect
  foreach pad [dict get $ends $name pads] {
    set net [[$pad findITerm X] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
  }
  set feed [$block findNet clock_trunk]
  set chain {}
  lassign [dict get $ends $name spot] x y
  for {set index 0} {$index < $pads} {incr index} {
    set net [trunk_net clock_pad_${name}_$index]
    lappend chain [trunk_cell clock_trunk_${name}_pad$index sg13g2_buf_4 $feed $net \
                     [expr {$x - 6.0 * $index}] $y]
    set feed $net
  }
  $input connect $feed
  $branch swapMaster [[ord::get_db] findMaster $size]
  dict set ends $name pads $chain
  dict set ends $name size $size
  return $ends
}

# Every branch is tuned against the latest one of the first round, measured
# in the same run, since a change at the root moves all ends alike.
set_propagated_clock [all_clocks]
set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
foreach name $names {
  dict set ends $name size sg13g2_buf_16
}
estimate_parasitics -placement
set reference [lindex $names 0]
foreach name $names {
  if {[end_arrival $ends $name] > [end_arrival $ends $reference]} {
    set reference $name
  }
}
for {set round 0} {$round < 3} {incr round} {
  foreach name $names {
    if {$name eq $reference} {
      continue
    }
    set best {}
    set pads [llength [dict get $ends $name pads]]
    foreach try_pads [lsort -unique [list [expr {max(0, $pads - 1)}] $pads [expr {$pads + 1}] [expr {$pads + 2}]]] {
      foreach size $sizes {
        set ends [set_branch $ends $name $size $try_pads]
        estimate_parasitics -placement
        set miss [expr {abs([end_arrival $ends $reference] - [end_arrival $ends $name])}]
        if {$best eq {} || $miss < [lindex $best 0]} {
          set best [list $miss $size $try_pads]
        }
      }
    }
    set ends [set_branch $ends $name [lindex $best 1] [lindex $best 2]]
  }
  estimate_parasitics -placement
  set times [lmap name $names {end_arrival $ends $name}]
  puts [format "cts_trunk: round %d, ends from %.3f to %.3f ns" $round \
          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

estimate_parasitics -placement
foreach name $names {
  puts [format "cts_trunk: %-10s %-14s %d pads, slow %.3f ns, fast %.3f ns" $name \
          [dict get $ends $name size] [llength [dict get $ends $name pads]] \
          [end_arrival $ends $name slow] [end_arrival $ends $name fast]]
}

# ---- keep the trunk ---------------------------------------------------------------------
# Repairs leave the hand-placed cells and their nets alone.
set trunk_cells [list clock_trunk_root]
foreach name $names {
  lappend trunk_cells [[dict get $ends $name branch] getName] [[dict get $ends $name tap] getName]
  foreach pad [dict get $ends $name pads] {
    lappend trunk_cells [$pad getName]
  }
}
set_dont_touch [get_cells $trunk_cells]
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|pad_)} [$net getName]] || ([string match clock_tap_* [$net getName]] &&
      [$net getName] ne "clock_tap_always_on")} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# ---- trees below the trunk -----------------------------------------------------------------
# The tree builder builds no tree behind a gate on a net that it is given, and
# balances no net that it is given against another.  The trees behind the
# local gates are therefore built first, on their own.  The regional trees,
# the always-on tap and hclk follow in the flow's own step, where each local
# gate is a sink whose tree is already standing, and the builder balances
# those sinks by the delay behind them.  The trunk above stays as placed.
set local_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" &&
      [$inst getName] ni {u_gate_combine.u_icg u_gate_sched.u_icg}} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend local_names [$net getName]
    }
  }
}
if {$local_names ne {}} {
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $local_names
  puts "cts_trunk: trees behind [llength $local_names] local gates"
}
set tree_names [list clock_tap_always_on \
                  [[[[$block findInst u_gate_combine.u_icg] findITerm GCLK] getNet] getName] \
                  [[[[$block findInst u_gate_sched.u_icg] findITerm GCLK] getNet] getName] \
                  [[[$block findBTerm hclk] getNet] getName]]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_names}"
puts "cts_trunk: trees on $tree_names"
set ::trunk_ends $ends
