# ============================================================================
# cts_sram_clock.tcl : hang SRAM clock pins early on the built tree
# ============================================================================

# Each SRAM clock pin gets a buffer of its own beside the pin, fed through a
# feed cell beside the driver of the tree net that brings the pin closest to
# 0.35 ns before the mean arrival of the registers on that port's pins
# (latest arrivals at the slow corner, on wires estimated from the slow
# corner's extraction rules, as the clock report reads them on the routed
# layout).  Nets already at the fanout limit of 8 are left out.  Routing took
# 0.04 to 0.15 ns off the offsets, and the routed step (route_sram_clock.tcl)
# can only delay a pin further, so the aim sits 0.10 ns above the middle of
# the window and every chain has a feed cell, which that step needs: a pin
# hung on a tree net directly stayed at 0.297 ns in release 2.0.  A chain
# whose slew at the buffer's input or at the pin passes 0.2 ns at the slow
# corner is taken only where no other serves, because the routed step keeps
# every trial to that limit and could not move such a chain.
set sram_offset_aim 0.35
set sram_slew_limit 0.2
set sram_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source [file join [file dirname [info script]] cts_clock_procs.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]
source [file join [file dirname [info script]] pins.tcl]

# ---- slow-corner estimates --------------------------------------------------------
# Estimates follow one set of extraction rules for every corner, so the
# slow corner's are taken for the choice and the nominal ones given back
# after it.
set sram_rules $::env(RESULTS_DIR)/rules_slow.rules
write_corner_rules slow $sram_rules
if {[info commands use_extraction_rules] ne ""} {
  use_extraction_rules $sram_rules
}

# ---- tree nets ----------------------------------------------------------------
# Nets of the tree between the registers' clock pins and the gate or the port,
# each driven by a buffer or inverter of the tree.  The gate's own output is
# left out: its weak drive would slow the whole tree under a long SRAM wire.
proc sram_tree_nets {registers} {
  set nets {}
  foreach name $registers {
    set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        # A clock port's own net: its driver is the port.
        if {[llength [$net getBTerms]] > 0 && [lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
        break
      }
      # A local gate is passed through to the tree above it.  The nets below
      # it have that gate as their root, so none of them can feed the SRAM.
      if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" &&
          ![regexp {^u_gate(_[a-z]+)?[./]u_icg$} [$driver getName]]} {
        set net [[$driver findITerm CLK] getNet]
        continue
      }
      if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        break
      }
      if {[$net isDoNotTouch]} {
        break
      }
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $nets
}

# The clock gate or port at the head of a net's tree.  An SRAM may only move
# within the tree of its own gate, because a net of another region would
# clock it while its own region is closed.
proc sram_tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return "inst:[$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return "inst:[$driver getName]"
    }
  }
  error "cts_sram_clock: no root above [$net getName]"
}

# Lower left corner of a net's driver, in database units.
proc sram_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    return [list [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}] \
                 [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]]
  }
  error "cts_sram_clock: net [$net getName] has no driver"
}

proc sram_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Feeds the SRAM's buffer from a tree net through a feed cell.
proc sram_chain {net kind feed_cell cell input feeds feed_net buffer} {
  $input disconnect
  dict for {feed_kind feed} $feeds {
    foreach iterm [$feed getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
  }
  set feed [dict get $feeds $kind]
  $feed swapMaster [[ord::get_db] findMaster $feed_cell]
  [$feed findITerm A] connect $net
  [$feed findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] connect $feed_net
  $input connect $feed_net
  $buffer swapMaster [[ord::get_db] findMaster $cell]
}

# ---- hang each pin ------------------------------------------------------------
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set port  [string index $pin 0]
  set registers [port_registers $inst_name $port]
  if {$registers eq {}} {
    error "cts_sram_clock: no registers on the $port port of $inst_name"
  }

  # The buffer starts on the original net, beside the pin.
  set start [$block findNet $net_name]
  $iterm connect $start
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell [lindex $sram_buffers 0] -load_pins [get_pins $inst_name/$pin] \
                -location [list $x $y] -buffer_name sram_clock -net_name sram_clock]
  set buffer [$block findInst [get_full_name $buffer]]
  set input  [$buffer findITerm A]

  # A feed cell ahead of the buffer lowers the SRAM a step further.  An
  # inverter as the feed takes the clock from a net of the other polarity.
  set feed_net [odb::dbNet_create $block "[$buffer getName]_feed"]
  $feed_net setSigType CLOCK
  set feeds {}
  foreach kind {buf inv} {
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_${kind}_2] "[$buffer getName]_feed_$kind"]
    place_on_nearest_row $feed $x $y
    dict set feeds $kind $feed
  }

  set root [sram_tree_root $start]
  set best {}
  foreach net [sram_tree_nets $registers] {
    if {[sram_tree_root $net] ne $root} {
      continue
    }
    set loads [sram_load_count $net]
    foreach load [list $input {*}[lmap feed [dict values $feeds] {$feed findITerm A}]] {
      if {[$load getNet] eq $net} {
        incr loads -1
      }
    }
    if {$loads >= 8} {
      continue
    }
    set kinds {buf {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} inv {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}}
    lassign [sram_driver_location $net] driver_x driver_y
    dict for {kind feed} $feeds {
      $feed setLocation $driver_x $driver_y
    }
    foreach {kind feed_cells} $kinds {
      foreach feed_cell $feed_cells {
        foreach cell $sram_buffers {
          if {$best ne {} && [lindex $best 0] < 0.01} {
            continue
          }
          sram_chain $net $kind $feed_cell $cell $input $feeds $feed_net $buffer
          estimate_parasitics -placement
          # A net of the other polarity gives the pin no rising clock.
          if {[catch {sram_offset $inst_name $pin $registers} offset]} {
            continue
          }
          # Short of the aim counts three times over, since the routed step
          # can delay a pin but hardly bring it forward.
          if {$offset < $sram_offset_aim} {
            set miss [expr {3.0 * ($sram_offset_aim - $offset)}]
          } else {
            set miss [expr {$offset - $sram_offset_aim}]
          }
          set slew [expr {max([get_property -object_type pin [get_pins $inst_name/$pin] slew_max_rise],
                              [get_property -object_type pin [get_pins [$buffer getName]/A] slew_max_rise])}]
          if {$slew > $sram_slew_limit} {
            set miss [expr {$miss + 10.0}]
          }
          if {$best eq {} || $miss < [lindex $best 0]} {
            set best [list $miss $net $kind $feed_cell $cell $offset]
          }
        }
      }
    }
  }
  if {$best eq {}} {
    error "cts_sram_clock: no tree net can feed $inst_name/$pin"
  }
  lassign $best miss net kind feed_cell cell offset
  lassign [sram_driver_location $net] driver_x driver_y
  dict for {feed_kind feed} $feeds {
    $feed setLocation $driver_x $driver_y
  }
  sram_chain $net $kind $feed_cell $cell $input $feeds $feed_net $buffer
  set kept [list [$buffer getName]]
  dict for {feed_kind feed} $feeds {
    if {$feed_kind eq $kind} {
      lappend kept [$feed getName]
    } else {
      odb::dbInst_destroy $feed
    }
  }
  set_dont_touch [get_cells $kept]
  puts [format "cts_sram_clock: %s/%s from %s through %s %s and %s, %.3f ns before %d registers" \
          $inst_name $pin [$net getName] $kind $feed_cell $cell $offset [llength $registers]]
}
if {[info commands use_extraction_rules] ne ""} {
  use_extraction_rules $::env(RCX_RULES)
}
estimate_parasitics -placement
