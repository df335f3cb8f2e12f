# ============================================================================
# cts_balance.tcl : always-on registers against the gated ones
# ============================================================================

# The partitions' registers sit deeper below their gates than the top's, and
# the always-on tree is shallower still.  Each top region is brought to the
# partitions' mean register arrival: the combine and sched regions by a chain
# of buffers below their gate, the always-on registers by their branch of the
# trunk (slow corner, estimated wires).  The combine gate's clock pin serves as
# the always-on branch's reference, since a change at the root moves every end
# alike.
proc register_clock_pins {driver_pin} {
  set pins {}
  foreach pin [get_fanout -from [get_pins $driver_pin] -endpoints_only] {
    if {[get_name $pin] eq "CLK"} {
      set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
      if {$inst ne "NULL" && [is_register $inst]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

set ends $::trunk_ends
set block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ---- aim -------------------------------------------------------------------------
# The partitions' registers sit behind a deeper tree than the top's, local
# gates included.  Each top region is tuned to their mean arrival: a
# partition's pin plus the delay from its pin to its registers that its view
# gives (slow corner, estimated wires).
proc port_register_aim {} {
  set sum 0.0
  foreach port {0 1 2 3} {
    set sum [expr {$sum + [clock_arrival [get_pins u_port$port/core_clk]] + $::partition_register_delay(slow)}]
  }
  expr {$sum / 4.0}
}

# ---- delay below the top's gates --------------------------------------------------
# A chain of buffers between a regional gate and its tree delays the whole
# region alike.
proc set_gate_chain {gate length size} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set output [$inst findITerm GCLK]
  if {![info exists ::gate_tree($gate)]} {
    set ::gate_tree($gate) [[$output getNet] getName]
  }
  set tree_net [$block findNet $::gate_tree($gate)]
  foreach cell [$block getInsts] {
    if {[string match "${gate}_delay*" [$cell getName]]} {
      odb::dbInst_destroy $cell
    }
  }
  foreach net [$block getNets] {
    if {[string match "${gate}_delay_*" [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  $output disconnect
  if {$length == 0} {
    $output connect $tree_net
    return
  }
  set feed [odb::dbNet_create $block ${gate}_delay_0]
  $feed setSigType CLOCK
  $output connect $feed
  lassign [$inst getLocation] x y
  for {set index 1} {$index <= $length} {incr index} {
    if {$index == $length} {
      set next $tree_net
    } else {
      set next [odb::dbNet_create $block ${gate}_delay_$index]
      $next setSigType CLOCK
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $size] ${gate}_delay$index]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $next
    place_on_nearest_row $buffer [expr {$x / double($::dbu) - 4.0 * $index}] [expr {$y / double($::dbu)}]
    set feed $next
  }
}

proc region_mean {gate} {
  mean_arrival [register_clock_pins_behind $gate]
}

# Register clock pins behind a gate, through its chain and tree.
proc register_clock_pins_behind {gate} {
  register_clock_pins $gate/GCLK
}

estimate_parasitics -placement
set aim [port_register_aim]
foreach gate {u_gate_combine.u_icg u_gate_sched.u_icg} {
  set best {}
  foreach length {0 1 2 3 4 5 6 7 8} {
    foreach size {sg13g2_buf_2 sg13g2_buf_4} {
      set_gate_chain $gate $length $size
      estimate_parasitics -placement
      set miss [expr {abs([region_mean $gate] - $aim)}]
      if {$best eq {} || $miss < [lindex $best 0]} {
        set best [list $miss $length $size]
      }
    }
  }
  set_gate_chain $gate [lindex $best 1] [lindex $best 2]
  estimate_parasitics -placement
  set chain_cells {}
  foreach cell [$block getInsts] {
    if {[string match "${gate}_delay*" [$cell getName]]} {
      lappend chain_cells [$cell getName]
    }
  }
  if {$chain_cells ne {}} {
    set_dont_touch [get_cells $chain_cells]
  }
  puts [format "cts_balance: %s behind %d %s, registers %.3f ns against %.3f ns in the partitions" \
          $gate [lindex $best 1] [lindex $best 2] [region_mean $gate] $aim]
}

# ---- always-on branch --------------------------------------------------------------
set branch_cells [concat [list [[dict get $ends always_on branch] getName]] \
                    [lmap pad [dict get $ends always_on pads] {$pad getName}]]
set branch_nets  [concat clock_trunk \
                    [lmap pad [dict get $ends always_on pads] {[[$pad findITerm X] getNet] getName}]]
unset_dont_touch [get_cells $branch_cells]
unset_dont_touch [get_nets $branch_nets]
set reference [get_pins u_gate_combine.u_icg/CLK]
set always_on [register_clock_pins clock_trunk_always_on_tap/X]

estimate_parasitics -placement
set offset [expr {$aim - [clock_arrival $reference]}]
set best {}
foreach pads {0 1 2 3 4 5 6 7 8} {
  foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
    set ends [set_branch $ends always_on $size $pads]
    estimate_parasitics -placement
    set miss [expr {abs([mean_arrival $always_on] - [clock_arrival $reference] - $offset)}]
    if {$best eq {} || $miss < [lindex $best 0]} {
      set best [list $miss $size $pads]
    }
  }
}
set ends [set_branch $ends always_on [lindex $best 1] [lindex $best 2]]
set_dont_touch [get_cells [concat [list [[dict get $ends always_on branch] getName]] \
                             [lmap pad [dict get $ends always_on pads] {$pad getName}]]]
set_dont_touch [get_nets [concat clock_trunk \
                            [lmap pad [dict get $ends always_on pads] {[[$pad findITerm X] getNet] getName}]]]
estimate_parasitics -placement
puts [format "cts_balance: always-on branch %s with %d pads, registers %.3f ns against %.3f ns in the partitions" \
        [lindex $best 1] [lindex $best 2] [mean_arrival $always_on] $aim]

source [file normalize [file dirname [info script]]/../common/cts_repair.tcl]
