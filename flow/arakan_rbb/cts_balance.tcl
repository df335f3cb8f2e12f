# ============================================================================
# cts_balance.tcl : always-on registers against the gated ones
# ============================================================================

# The always-on tree is shallower than the trees below the gates, so its
# registers would clock early.  Its branch of the trunk is tuned until their
# mean arrival meets that of the top's gated registers (slow corner, estimated
# wires).  The combine gate's clock pin serves as the reference, since a
# change at the root moves every end alike.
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
set branch_cells [concat [list [[dict get $ends always_on branch] getName]] \
                    [lmap pad [dict get $ends always_on pads] {$pad getName}]]
set branch_nets  [concat clock_trunk \
                    [lmap pad [dict get $ends always_on pads] {[[$pad findITerm X] getNet] getName}]]
unset_dont_touch [get_cells $branch_cells]
unset_dont_touch [get_nets $branch_nets]
set reference [get_pins u_gate_combine.u_icg/CLK]
set always_on [register_clock_pins clock_trunk_always_on_tap/X]
set gated [concat [register_clock_pins u_gate_combine.u_icg/GCLK] [register_clock_pins u_gate_sched.u_icg/GCLK]]

estimate_parasitics -placement
set aim [expr {[mean_arrival $gated] - [clock_arrival $reference]}]
set best {}
foreach pads {0 1 2 3 4 5 6 7 8} {
  foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
    set ends [set_branch $ends always_on $size $pads]
    estimate_parasitics -placement
    set miss [expr {abs([mean_arrival $always_on] - [clock_arrival $reference] - $aim)}]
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
puts [format "cts_balance: always-on branch %s with %d pads, registers %.3f ns against %.3f ns gated" \
        [lindex $best 1] [lindex $best 2] [mean_arrival $always_on] [mean_arrival $gated]]

source [file normalize [file dirname [info script]]/../common/cts_repair.tcl]
