# ============================================================================
# eco.tcl : core_clk arrivals mended on the routed top
# ============================================================================

# The tree stage sizes the trunk and the regions' delay chains on estimated
# wires, and the routed top lands up to 0.25 ns away from them at a trunk
# branch and up to 0.6 ns at a region.  This stage mends core_clk on the
# routed database, with every other cell locked where it stands, and judges
# each trial by its measured arrival on extracted wires:
# - the regional gate furthest from the six gates' median arrival gets the
#   branch buffer size and tap cell (a buffer or a delay cell, since the
#   branch sizes alone jump by 0.4 ns) that bring it nearest the other five
#   gates' median, so that its region's registers keep their place against
#   the rest of core_clk as well as against the other gates;
# - each top region (always-on, combine, sched) loses the end of its delay
#   chain that brings its registers' mean nearest the partitions' mean, so
#   that every region lies in one window;
# - each SRAM clock pin that is clocked too early for its window gets one
#   more cell behind its clock buffer, the one that brings it nearest the
#   window's middle;
# - the paths between regions are repaired again.
# Only the changed cells' nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_routed.odb 5_routed.sdc

set common_dir [file normalize [file dirname [info script]]/../common]
source $common_dir/cts_clock_procs.tcl
source $common_dir/corner_parasitics.tcl
source $common_dir/pins.tcl
source $::env(FASTROUTE_TCL)

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

# Pin-to-gate delay of the partition at each corner, from its views.
foreach file [lsearch -all -inline -glob $::env(PARTITION_VIEWS) *_clock.tcl] {
  source $file
}
if {![info exists ::partition_gate_delay(slow)]} {
  error "eco: the partition's views give no pin-to-gate delay"
}

set ::gate_spread_limit 0.25
set ::gate_spread_aim   0.20
set ::branch_sizes      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::tap_sizes         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                         sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set ::sram_window       {0.2 0.3}
set ::sram_aim          0.25
set ::sram_trials       {{none sg13g2_buf_1} {none sg13g2_buf_2} {none sg13g2_buf_4} {none sg13g2_buf_8}
                         {none sg13g2_dlygate4sd1_1} {sg13g2_buf_1 none} {sg13g2_buf_4 none}
                         {sg13g2_dlygate4sd1_1 none} {sg13g2_dlygate4sd1_1 sg13g2_buf_8}
                         {sg13g2_dlygate4sd1_1 sg13g2_buf_16} {sg13g2_buf_1 sg13g2_buf_4}}
set ::sram_slew_limit   0.2
set ::drc_report        $::env(REPORTS_DIR)/5_eco_drc.rpt

# ---- trunk layers ---------------------------------------------------------------
# As in the routing stage, the trunk's nets keep their rule and are held to
# Metal5 and TopMetal1 by the tool's own hook.
set ::trunk_nets {}
foreach net [$::block getNets] {
  if {[string match clock_trunk* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
    lappend ::trunk_nets [$net getName]
  }
}
if {[info exists ::env(LAYOUT_TRUNK_TCL)]} {
  source $::env(LAYOUT_TRUNK_TCL)
}

# ---- measuring ------------------------------------------------------------------
set ::extractions 0
proc measure {} {
  if {$::extractions > 0} {
    file delete {*}[glob -nocomplain $::env(RESULTS_DIR)/5_eco_$::extractions*.spef]
  }
  incr ::extractions
  set spef $::env(RESULTS_DIR)/5_eco_$::extractions.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_corner_parasitics $spef
  if {$::extractions == 1} {
    set ::clock_tree_built 1
    source $::env(LEVEL_SDC)
    read_corner_parasitics $spef
    set_propagated_clock [all_clocks]
  }
}

# The six regional gates' clock arrivals, latest at the slow corner, as the
# clock report takes them: a partition's gate from its core_clk pin and its
# pin-to-gate delay.
proc gate_arrivals {} {
  set arrivals {}
  foreach port {0 1 2 3} {
    dict set arrivals port$port [expr {[late_clock_arrival [get_pins u_port$port/core_clk]] + \
                                         $::partition_gate_delay(slow)}]
  }
  foreach region {combine sched} {
    dict set arrivals $region [late_clock_arrival [get_pins u_gate_$region.u_icg/CLK]]
  }
  return $arrivals
}

proc spread {arrivals} {
  set times [dict values $arrivals]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

proc show_gates {label arrivals} {
  set text [lmap {name at} $arrivals {format "%s %.3f" $name $at}]
  puts [format "eco: %s, gates %s, spread %.3f ns" $label [join $text ", "] [spread $arrivals]]
}

proc slow_slew {pin} {
  get_property -object_type pin $pin slew_max_rise
}

# ---- routing the changed cells ------------------------------------------------------
# The changed cells are legalized with every other cell locked, and their
# nets alone are routed again.
proc reroute {insts} {
  global_route -start_incremental
  set locked {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::drc_report -droute_end_iter 64 -verbose 0
  puts "eco: [llength $insts] cells placed, [llength $nets] nets routed again"
}

# ---- the regional gates ---------------------------------------------------------------
remove_fillers
measure
set arrivals [gate_arrivals]
show_gates "routed" $arrivals

if {[spread $arrivals] > $::gate_spread_aim} {
  set times  [lsort -real [dict values $arrivals]]
  set median [expr {([lindex $times 2] + [lindex $times 3]) / 2.0}]
  set end {}
  foreach {name at} $arrivals {
    if {$end eq {} || abs($at - $median) > abs([dict get $arrivals $end] - $median)} {
      set end $name
    }
  }
  set others [lsort -real [dict values [dict remove $arrivals $end]]]
  set aim [lindex $others 2]
  set branch [$::block findInst clock_trunk_${end}_branch]
  set tap    [$::block findInst clock_trunk_${end}_tap]
  if {$branch eq "NULL" || $tap eq "NULL"} {
    error "eco: no trunk branch and tap buffer for $end"
  }
  set original [list [[$branch getMaster] getName] [[$tap getMaster] getName]]
  $branch setDoNotTouch 0
  $tap setDoNotTouch 0
  set best [list [expr {abs([dict get $arrivals $end] - $aim)}] {*}$original]
  puts [format "eco: %s is furthest from the gates' median, aimed at the others' median %.3f ns" $end $aim]
  foreach branch_size $::branch_sizes {
    foreach tap_size $::tap_sizes {
      if {[list $branch_size $tap_size] eq $original} {
        continue
      }
      $branch swapMaster [[ord::get_db] findMaster $branch_size]
      $tap swapMaster [[ord::get_db] findMaster $tap_size]
      reroute [list $branch $tap]
      measure
      set trial [gate_arrivals]
      show_gates "$end branch $branch_size, tap $tap_size" $trial
      set miss [expr {abs([dict get $trial $end] - $aim)}]
      if {$miss < [lindex $best 0]} {
        set best [list $miss $branch_size $tap_size]
      }
    }
  }
  lassign $best miss branch_size tap_size
  $branch swapMaster [[ord::get_db] findMaster $branch_size]
  $tap swapMaster [[ord::get_db] findMaster $tap_size]
  reroute [list $branch $tap]
  $branch setDoNotTouch 1
  $tap setDoNotTouch 1
  measure
  set arrivals [gate_arrivals]
  show_gates "$end branch and tap [join $original { and }], now $branch_size and $tap_size" $arrivals
}

# ---- the top's regions against the partitions -------------------------------------
# The tree stage brings each top region's registers to the partitions' mean
# register arrival on estimated wires, and on the routed layout of release
# 2.0 the always-on registers came 0.45 ns later than the partitions' mean
# (228 registers from the strip down to the column's south end), which set
# the overall skew at 0.660 ns.  A region whose registers' mean arrival lies
# more than the tolerance from the partitions' mean loses the stages at the
# end of its delay chain (the always-on branch's pads, the buffers below the
# combine and sched gates) that bring it nearest, each chain measured on
# extracted wires, and is measured again.
set ::region_tolerance 0.05

proc register_pins_after {pin_name} {
  set pins {}
  foreach pin [get_fanout -from [get_pins $pin_name] -endpoints_only] {
    if {[get_name $pin] eq "CLK"} {
      set inst [$::block findInst [get_full_name [$pin instance]]]
      if {$inst ne "NULL" && [is_register $inst]} {
        lappend pins $pin
      }
    }
  }
  if {$pins eq {}} {
    error "eco: no registers after $pin_name"
  }
  return $pins
}

proc late_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_clock_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# The partitions' mean register arrival: each core_clk pin's arrival plus
# the pin-to-register delay that the partition's views give.
proc partition_register_mean {} {
  set sum 0.0
  foreach port {0 1 2 3} {
    set sum [expr {$sum + [late_clock_arrival [get_pins u_port$port/core_clk]] + \
                     $::partition_register_delay(slow)}]
  }
  expr {$sum / 4.0}
}

# Each region's chain, in order from its source: {registers cells}.  The
# always-on pads feed the branch buffer, a gate's buffers feed its tree.
proc region_chain {region} {
  set cells {}
  if {$region eq "always_on"} {
    for {set index 0} {[set cell [$::block findInst clock_trunk_always_on_pad$index]] ne "NULL"} {incr index} {
      lappend cells $cell
    }
    return [list [register_pins_after clock_trunk_always_on_tap/X] $cells]
  }
  set gate u_gate_$region.u_icg
  for {set index 1} {[set cell [$::block findInst ${gate}_delay$index]] ne "NULL"} {incr index} {
    lappend cells $cell
  }
  list [register_pins_after $gate/GCLK] $cells
}

# Nets that were dont_touch before a chain was shortened, where they remain.
proc hold_nets_again {} {
  foreach name $::held_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# Takes the last count cells off a chain, and returns the nets to route again.
proc shorten_chain {region cells count} {
  set keep [expr {[llength $cells] - $count}]
  set ::held_nets {}
  foreach cell $cells {
    $cell setDoNotTouch 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        lappend ::held_nets [$net getName]
        $net setDoNotTouch 0
      }
    }
  }
  set last [lindex $cells end]
  set last_output [$last findITerm X]
  if {$region eq "always_on"} {
    set sink [[$::block findInst clock_trunk_always_on_branch] findITerm A]
    set source_net [expr {$keep == 0 ? [$::block findNet clock_trunk] : [[[lindex $cells [expr {$keep - 1}]] findITerm X] getNet]}]
    set sink_inst [$sink getInst]
    $sink_inst setDoNotTouch 0
    $sink disconnect
    foreach cell [lrange $cells $keep end] {
      set net [[$cell findITerm X] getNet]
      $cell setDoNotTouch 0
      $net setDoNotTouch 0
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
    set kept [$source_net isDoNotTouch]
    $source_net setDoNotTouch 0
    $sink connect $source_net
    $source_net setDoNotTouch $kept
    $sink_inst setDoNotTouch 1
    hold_nets_again
    return [list $source_net]
  }
  set tree_net [$last_output getNet]
  set gate_output [[$::block findInst u_gate_$region.u_icg] findITerm GCLK]
  set driver [expr {$keep == 0 ? $gate_output : [[lindex $cells [expr {$keep - 1}]] findITerm X]}]
  set old_net [$driver getNet]
  foreach cell [lrange $cells $keep end] {
    set input_net [[$cell findITerm A] getNet]
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
    if {$input_net ne $old_net} {
      odb::dbNet_destroy $input_net
    }
  }
  set kept [list [$driver getInst] [[$driver getInst] isDoNotTouch] [$tree_net isDoNotTouch]]
  [lindex $kept 0] setDoNotTouch 0
  $tree_net setDoNotTouch 0
  $driver disconnect
  odb::dbNet_destroy $old_net
  $driver connect $tree_net
  [lindex $kept 0] setDoNotTouch [lindex $kept 1]
  $tree_net setDoNotTouch [lindex $kept 2]
  hold_nets_again
  return [list $tree_net]
}

proc route_nets {nets} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::drc_report -droute_end_iter 64 -verbose 0
  puts "eco: [llength $nets] nets routed again"
}

set aim [partition_register_mean]
foreach region {always_on combine sched} {
  lassign [region_chain $region] pins cells
  set mean [late_mean $pins]
  puts [format "eco: %s registers %.3f ns against the partitions' %.3f ns, %d chain cells" \
          $region $mean $aim [llength $cells]]
  if {$mean - $aim <= $::region_tolerance || $cells eq {}} {
    continue
  }

  # Arrival at the chain's end less that at each cell's input gives what
  # taking off the cells from there on would gain.
  set end_arrival [late_clock_arrival [get_pins [[lindex $cells end] getName]/X]]
  set best [list [expr {$mean - $aim}] 0]
  for {set count 1} {$count <= [llength $cells]} {incr count} {
    set first [lindex $cells end-[expr {$count - 1}]]
    set gain [expr {$end_arrival - [late_clock_arrival [get_pins [$first getName]/A]]}]
    set miss [expr {abs($mean - $gain - $aim)}]
    if {$miss < [lindex $best 0]} {
      set best [list $miss $count]
    }
  }
  set count [lindex $best 1]
  if {$count == 0} {
    continue
  }
  route_nets [shorten_chain $region $cells $count]
  measure
  set aim [partition_register_mean]
  lassign [region_chain $region] pins cells
  puts [format "eco: %s chain %d cells shorter, registers %.3f ns against %.3f ns" \
          $region $count [late_mean $pins] $aim]
}
show_gates "regions balanced" [gate_arrivals]

# ---- SRAM clock pins -----------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SRAM clock pins behind a buffer of their own: {inst pin buffer registers}.
proc sram_clock_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set buffer [net_driver [$iterm getNet]]
      if {$buffer eq "" || ![string match sram_clock* [$buffer getName]]} {
        continue
      }
      set registers [port_registers [$inst getName] [string index $pin 0]]
      if {$registers eq {}} {
        error "eco: no registers on [$inst getName]/$pin"
      }
      lappend pins [list [$inst getName] $pin $buffer $registers]
    }
  }
  return $pins
}

# One more cell behind the pin's clock buffer, which then drives the new
# cell beside it, and the new cell the pin's old net.
proc add_sram_cell {inst_name pin buffer master} {
  set name [$buffer getName]_eco
  set cell [$::block findInst $name]
  if {$cell ne "NULL"} {
    $cell setDoNotTouch 0
    $cell swapMaster [[ord::get_db] findMaster $master]
    return $cell
  }
  set output [$buffer findITerm X]
  set pin_net [$output getNet]
  set kept [list [$buffer isDoNotTouch] [$pin_net isDoNotTouch]]
  $buffer setDoNotTouch 0
  $pin_net setDoNotTouch 0
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $pin_net
  $buffer setDoNotTouch [lindex $kept 0]
  $pin_net setDoNotTouch [lindex $kept 1]
  $net setDoNotTouch [lindex $kept 1]
  lassign [$buffer getLocation] x y
  place_on_nearest_row $cell [expr {double($x) / $::dbu + 4.0}] [expr {double($y) / $::dbu}]
  return $cell
}

# One more cell ahead of the pin's clock buffer, which keeps driving the
# pin.  A small cell behind the buffer drives the SRAM's clock pin with a
# slow edge, so where the pin needs more delay than a sharp cell there
# gives, the delay goes in front of the buffer instead.
proc add_sram_cell_ahead {buffer master} {
  set name [$buffer getName]_eco_in
  set cell [$::block findInst $name]
  if {$cell ne "NULL"} {
    $cell setDoNotTouch 0
    $cell swapMaster [[ord::get_db] findMaster $master]
    return $cell
  }
  set input [$buffer findITerm A]
  set feed_net [$input getNet]
  set kept [list [$buffer isDoNotTouch] [$feed_net isDoNotTouch]]
  $buffer setDoNotTouch 0
  $feed_net setDoNotTouch 0
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  $input disconnect
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$cell findITerm A] connect $feed_net
  [$cell findITerm X] connect $net
  $input connect $net
  $buffer setDoNotTouch [lindex $kept 0]
  $feed_net setDoNotTouch [lindex $kept 1]
  $net setDoNotTouch [lindex $kept 1]
  lassign [$buffer getLocation] x y
  place_on_nearest_row $cell [expr {double($x) / $::dbu - 4.0}] [expr {double($y) / $::dbu}]
  return $cell
}

proc remove_sram_cell_ahead {buffer} {
  set cell [$::block findInst [$buffer getName]_eco_in]
  if {$cell eq "NULL"} {
    return
  }
  set input [$buffer findITerm A]
  set net [$input getNet]
  set feed_net [[$cell findITerm A] getNet]
  set kept [list [$buffer isDoNotTouch] [$feed_net isDoNotTouch]]
  $buffer setDoNotTouch 0
  $cell setDoNotTouch 0
  $net setDoNotTouch 0
  $feed_net setDoNotTouch 0
  odb::dbInst_destroy $cell
  $input disconnect
  odb::dbNet_destroy $net
  $input connect $feed_net
  $buffer setDoNotTouch [lindex $kept 0]
  $feed_net setDoNotTouch [lindex $kept 1]
}

# Takes a trial's cell out again, so that the buffer drives the pin.
proc remove_sram_cell {buffer} {
  set cell [$::block findInst [$buffer getName]_eco]
  if {$cell eq "NULL"} {
    return
  }
  set output [$buffer findITerm X]
  set net [$output getNet]
  set pin_net [[$cell findITerm X] getNet]
  set kept [list [$buffer isDoNotTouch] [$pin_net isDoNotTouch]]
  $buffer setDoNotTouch 0
  $cell setDoNotTouch 0
  $net setDoNotTouch 0
  $pin_net setDoNotTouch 0
  odb::dbInst_destroy $cell
  $output disconnect
  odb::dbNet_destroy $net
  $output connect $pin_net
  $buffer setDoNotTouch [lindex $kept 0]
  $pin_net setDoNotTouch [lindex $kept 1]
}

# Sets up one trial: a cell ahead of the buffer, one behind it, or both.
proc sram_trial {inst_name pin buffer ahead behind} {
  remove_sram_cell $buffer
  remove_sram_cell_ahead $buffer
  set cells [list $buffer]
  if {$ahead ne "none"} {
    lappend cells [add_sram_cell_ahead $buffer $ahead]
  }
  if {$behind ne "none"} {
    lappend cells [add_sram_cell $inst_name $pin $buffer $behind]
  }
  reroute $cells
  return $cells
}

# The slew at the pin and at its buffer's input before any trial sets the
# bar where it already passes the SRAM limit, so a trial may keep but not
# worsen it.
foreach entry [sram_clock_pins] {
  lassign $entry inst_name pin buffer registers
  set offset [sram_offset $inst_name $pin $registers]
  if {$offset <= [lindex $::sram_window 1]} {
    if {$offset < [lindex $::sram_window 0]} {
      puts [format "eco: %s/%s %.3f ns, late, which one more cell can't mend" $inst_name $pin $offset]
    }
    continue
  }
  set slew_bar [expr {max($::sram_slew_limit, max([slow_slew [get_pins $inst_name/$pin]],
                                                  [slow_slew [get_pins [$buffer getName]/A]]) + 0.01)}]
  puts [format "eco: %s/%s %.3f ns, early, slew at most %.3f ns" $inst_name $pin $offset $slew_bar]
  set best [list [expr {abs($offset - $::sram_aim)}] none none $offset]
  foreach pair $::sram_trials {
    lassign $pair ahead behind
    set cells [sram_trial $inst_name $pin $buffer $ahead $behind]
    measure
    set trial [sram_offset $inst_name $pin $registers]
    set slew [slow_slew [get_pins $inst_name/$pin]]
    foreach cell $cells {
      set slew [expr {max($slew, [slow_slew [get_pins [$cell getName]/A]])}]
    }
    puts [format "eco:   %s/%s with %-22s ahead and %-22s behind, %.3f ns, slew %.3f ns" \
            $inst_name $pin $ahead $behind $trial $slew]
    if {$slew <= $slew_bar && abs($trial - $::sram_aim) < [lindex $best 0]} {
      set best [list [expr {abs($trial - $::sram_aim)}] $ahead $behind $trial]
    }
  }
  lassign $best miss ahead behind trial
  set cells [sram_trial $inst_name $pin $buffer $ahead $behind]
  foreach cell [lrange $cells 1 end] {
    $cell setDoNotTouch 1
  }
  measure
  if {$ahead eq "none" && $behind eq "none"} {
    puts [format "eco: %s/%s left at %.3f ns, since no cell brings it nearer its window" $inst_name $pin \
            [sram_offset $inst_name $pin $registers]]
  } else {
    puts [format "eco: %s/%s now with %s ahead and %s behind the buffer, %.3f ns" $inst_name $pin $ahead $behind \
            [sram_offset $inst_name $pin $registers]]
  }
}

# ---- scan chain ends ------------------------------------------------------------------------
# A chain's last register drives its scan_out in every mode.  One that takes
# an SRAM's read data leaves that scan_out unknown in four-state simulation
# until the SRAM is written, as the reset check of run J9 found at
# scan_out[20], so it trades places in the chain with the register before
# it.  Only the three scan nets change, and the repair below times them.
proc through_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer_inst $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc sram_fed {register} {
  set driver [through_buffers [[$register findITerm D] getNet]]
  expr {$driver ne "" && [[$driver getMaster] isBlock]}
}

# The pin on a register's Q net from which the path to a scan_out starts.
proc scan_out_start {bterm q_net} {
  set net [$bterm getNet]
  if {$net eq $q_net} {
    return $bterm
  }
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer_inst $driver]} {
      return ""
    }
    set input [$driver findITerm A]
    if {[$input getNet] eq $q_net} {
      return $input
    }
    set net [$input getNet]
  }
  return ""
}

set scan_nets {}
foreach bterm [$::block getBTerms] {
  if {![string match {scan_out\[*} [$bterm getName]]} {
    continue
  }
  set last [through_buffers [$bterm getNet]]
  if {$last eq "" || ![is_register $last] || ![sram_fed $last]} {
    continue
  }
  set previous [through_buffers [[$last findITerm SCD] getNet]]
  if {$previous eq "" || ![is_register $previous] || [sram_fed $previous]} {
    error "eco: [$bterm getName] ends on [$last getName], which has no register before it to trade with"
  }
  set q_last [[$last findITerm Q] getNet]
  set start  [scan_out_start $bterm $q_last]
  if {$start eq ""} {
    error "eco: no path from [$last getName] to [$bterm getName]"
  }
  set into_previous [[$previous findITerm SCD] getNet]
  set into_last     [[$last findITerm SCD] getNet]
  foreach net [list $into_previous $into_last $q_last] {
    $net setDoNotTouch 0
  }
  [$previous findITerm SCD] disconnect
  [$previous findITerm SCD] connect $q_last
  [$last findITerm SCD] disconnect
  [$last findITerm SCD] connect $into_previous
  $start disconnect
  $start connect $into_last
  lappend scan_nets $into_previous $into_last $q_last
  puts "eco: [$bterm getName] now ends on [$previous getName], [$last getName] shifts into it"
}
if {$scan_nets ne {}} {
  route_nets [lsort -unique $scan_nets]
}

# ---- timing on the mended clocks -----------------------------------------------------------
# The regions' new arrivals move setup and hold on the paths between them:
# the always-on registers capture the sched region's read data 0.6 ns
# earlier than the routing stage repaired them for, and scan paths join
# registers of different regions.  The routed repair runs again with the
# routing stage's rules.  The constraints are read again first, because the
# port budgets count from the register of mean arrival, which the regions'
# move changes: with the old one the transmit outputs' hold read 0.1 ns
# kinder than the stage report found.  The repair reads hold on the slow
# corner's wires, and at the top's scan paths between regions that read
# 0.1 ns kinder than the fast corner's (+0.080 against -0.020 ns), so its
# hold margin is 0.15 ns here.
measure
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_corner_parasitics $::env(RESULTS_DIR)/5_eco_$::extractions.spef
set ::routed_repair_rules $::env(RESULTS_DIR)/rules_slow.rules
write_corner_rules slow $::routed_repair_rules
# Sign-off derates cells and nets by 5% early and late, which the repair
# does not, and on run J10 it found setup -0.073 ns on u_port0's reg_rdata
# bus into u_core_bridge (3 mm of weak buffers with 1 ns slews) and hold
# -0.028 ns on a scan path from an always-on register into combine, where
# the repair had left +0.164 and +0.149 ns.  The margins here cover that.
set ::routed_repair_hold_margin  0.25
set ::routed_repair_setup_margin 0.4
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {[info exists ::env(LAYOUT_ROUTED_REPAIR_TCL)]} {
  source $::env(LAYOUT_ROUTED_REPAIR_TCL)
}

# ---- the reset in shift -----------------------------------------------------------------------
# In shift the reset reaches every register from the core_rst_n pin through
# the synchronizers' bypass, bounded to 7.8 ns, which the functional
# constraints leave untimed, and after the repair above it read -0.149 ns in
# flat timing (run J10).  The routed repair runs once more under the shift
# constraints, without hold margin, and the functional ones are read again.
measure
source [file join [file dirname $::env(LEVEL_SDC)] arakan_rbb_shift.sdc]
set_propagated_clock [all_clocks]
read_corner_parasitics $::env(RESULTS_DIR)/5_eco_$::extractions.spef
report_worst_slack -max -digits 3
set ::routed_repair_hold_margin  0.0
if {[info exists ::env(LAYOUT_ROUTED_REPAIR_TCL)]} {
  source $::env(LAYOUT_ROUTED_REPAIR_TCL)
}
measure
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_corner_parasitics $::env(RESULTS_DIR)/5_eco_$::extractions.spef

# ---- antennas, fill and supplies ---------------------------------------------------------
# As the routing stage does after detailed routing.
for {set round 1} {$round <= 2} {incr round} {
  if {![repair_antennas]} {
    break
  }
  detailed_route -output_drc $::drc_report -droute_end_iter 64 -verbose 0
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---- result ------------------------------------------------------------------------------
measure
show_gates "final" [gate_arrivals]
foreach entry [sram_clock_pins] {
  lassign $entry inst_name pin buffer registers
  puts [format "eco: %s/%s %.3f ns" $inst_name $pin [sram_offset $inst_name $pin $registers]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {![file exists $::drc_report] || [file size $::drc_report] > 0} {
  error "eco: the router's last report $::drc_report is missing or lists violations"
}
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
puts "eco: 0 router violations"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_routed.sdc $::env(RESULTS_DIR)/5_route.sdc
