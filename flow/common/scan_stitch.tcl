# ============================================================================
# scan_stitch.tcl : stitch scan chains by placement, per clock domain
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---- clock domain of a register -----------------------------------------------
# Follows the clock net back through gates, buffers and inverters to a port.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---- registers by domain ------------------------------------------------------
set registers [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [clock_root $clock_net]
  }
  dict lappend registers [dict get $roots $clock_net] $inst
}

# ---- order by location --------------------------------------------------------
# Serpentine over bands 40 um high, so neighbours in a chain sit close.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The register whose D a first stage drives, through any buffers that the
# placement's timing repair put on the wire between them.
proc second_stage {net registers depth} {
  if {$net eq "NULL" || $depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $registers $inst] >= 0} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set found [second_stage [[$inst findITerm X] getNet] $registers [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# A synchronizer's first stage must shift straight into its second stage, so
# its output gains no load beyond the next register of the same pair.  The
# database keeps a bus bit's brackets escaped (meta\[9\]).
proc keep_synchronizers_together {ordered} {
  set firsts {}
  set rest {}
  foreach inst $ordered {
    if {[regexp {(^|[./])meta(_reg)?(\\?\[|$|_|\$)} [$inst getName]]} {
      lappend firsts $inst
    } else {
      lappend rest $inst
    }
  }
  foreach first $firsts {
    set partner [second_stage [[$first findITerm Q] getNet] $rest 0]
    if {$partner eq ""} {
      error "scan_stitch: no second stage after [$first getName]"
    }
    set index [lsearch -exact $rest $partner]
    set rest [linsert $rest $index $first]
  }
  return $rest
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc bit_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

# ---- stitch -----------------------------------------------------------------
# Each entry of SCAN_CHAINS (core_clk:4) gives a clock and its chain count;
# the chains take scan bits from SCAN_FIRST_BIT up, in that order.
set bit $::env(SCAN_FIRST_BIT)
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock count
  if {![dict exists $registers $clock]} {
    error "scan_stitch: no registers on $clock"
  }
  set ordered [keep_synchronizers_together [serpentine [dict get $registers $clock] [expr {40 * $dbu}]]]
  set total [llength $ordered]
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set last [expr {($chain + 1) * $total / $count - 1}]
    if {$chain < $count - 1 && [regexp {meta} [[lindex $ordered $last] getName]]} {
      incr last
    }
    set previous [[bit_net "scan_in\[$bit\]"] getNet]
    for {set i $first} {$i <= $last} {incr i} {
      set inst [lindex $ordered $i]
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net $inst]
    }
    set scan_out [bit_net "scan_out\[$bit\]"]
    set tie_net [$scan_out getNet]
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
    puts "scan_stitch: chain $bit on $clock with [expr {$last - $first + 1}] registers"
    set first [expr {$last + 1}]
    incr bit
  }
  set registers [dict remove $registers $clock]
}

dict for {clock insts} $registers {
  error "scan_stitch: [llength $insts] registers on '$clock' have no chain"
}

# ---- port buffers ---------------------------------------------------------------
# The ports were buffered before the chains existed, so every scan port whose
# net now meets logic directly gets a buffer of its own beside the pin.
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set others {}
  foreach iterm [$net getITerms] {
    lappend others $iterm
  }
  if {$others eq {} || ([llength $others] == 1 &&
      [string match sg13g2_buf_* [[[[lindex $others 0] getInst] getMaster] getName]])} {
    return 0
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "port_buffer_$name"]
  set inner  [odb::dbNet_create $block "port_net_$name"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  # Placed at the pin, pulled inside the core; legalization follows.
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}

set buffered 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    incr buffered [port_buffer $bterm]
  }
}
puts "scan_stitch: $buffered scan ports buffered"
