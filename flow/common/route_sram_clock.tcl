# ============================================================================
# route_sram_clock.tcl : SRAM clock buffers resized on the routed design
# ============================================================================

# Each SRAM clock buffer and its feed cell were chosen on estimated wires in
# the tree stage, and routing moved some offsets by up to 0.06 ns, out of
# their window of 0.2 to 0.3 ns.  On the extracted wires, each pin outside
# 0.215 to 0.285 ns gets the buffer and feed sizes that bring it nearest
# 0.25 ns, measured as the clock report measures it (latest arrivals at the
# slow corner).  Only those cells are legalized again, and only their nets
# are routed again.
set sram_window {0.215 0.285}
set sram_aim    0.25
set block [ord::get_db_block]

source [file join [file dirname [info script]] cts_clock_procs.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]

# Driver of a net, or "" for a port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ---- extracted wires ------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_sram.spef
read_corner_parasitics $::env(RESULTS_DIR)/5_2_route_sram.spef

# ---- sizes ------------------------------------------------------------------------
set sizes {buf {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
           inv {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}}
set resized {}
foreach inst [$block getInsts] {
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
    set inst_name [$inst getName]
    set registers [port_registers $inst_name [string index $pin 0]]
    if {$registers eq {}} {
      error "route_sram_clock: no registers on $inst_name/$pin"
    }
    set offset [sram_offset $inst_name $pin $registers]
    if {$offset >= [lindex $sram_window 0] && $offset <= [lindex $sram_window 1]} {
      puts [format "route_sram_clock: %s/%s %.3f ns, kept" $inst_name $pin $offset]
      continue
    }

    # The feed cell, where the buffer has one, is resized with it.
    set feed [net_driver [[$buffer findITerm A] getNet]]
    set feed_sizes {{}}
    if {$feed ne "" && [string match "[$buffer getName]_feed_*" [$feed getName]]} {
      set kind [expr {[string match *_feed_inv [$feed getName]] ? "inv" : "buf"}]
      set feed_sizes [dict get $sizes $kind]
    } else {
      set feed ""
    }
    # The cells are held by dont_touch against the repairs, and freed here.
    foreach cell [list $buffer $feed] {
      if {$cell ne ""} {
        $cell setDoNotTouch 0
      }
    }
    set original [list [[$buffer getMaster] getName] [expr {$feed eq "" ? "" : [[$feed getMaster] getName]}]]
    set best [list [expr {abs($offset - $sram_aim)}] {*}$original $offset]
    foreach feed_cell $feed_sizes {
      foreach cell [dict get $sizes buf] {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        if {$feed ne ""} {
          $feed swapMaster [[ord::get_db] findMaster $feed_cell]
        }
        set trial [sram_offset $inst_name $pin $registers]
        puts [format "route_sram_clock:   try %s %s %.3f" $cell $feed_cell $trial]
        if {abs($trial - $sram_aim) < [lindex $best 0]} {
          set best [list [expr {abs($trial - $sram_aim)}] $cell $feed_cell $trial]
        }
      }
    }
    lassign $best miss cell feed_cell trial
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    if {$feed ne ""} {
      $feed swapMaster [[ord::get_db] findMaster $feed_cell]
    }
    foreach held [list $buffer $feed] {
      if {$held ne ""} {
        $held setDoNotTouch 1
      }
    }
    if {[list $cell $feed_cell] ne $original} {
      lappend resized $buffer
      if {$feed ne ""} {
        lappend resized $feed
      }
    }
    puts [format "route_sram_clock: %s/%s %.3f ns, now %s and %s, %.3f ns" \
            $inst_name $pin $offset $cell [expr {$feed_cell eq "" ? "no feed" : $feed_cell}] $trial]
  }
}

# ---- legalize and route again ----------------------------------------------------
# Every other cell is locked, so that only the resized ones move.
if {[llength $resized] > 0} {
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $resized {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $resized {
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
  detailed_route {*}$::all_args
  puts "route_sram_clock: [llength $resized] cells resized, [llength $nets] nets routed again"
}
