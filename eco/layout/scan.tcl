# ============================================================================
# scan.tcl : mend the top's chains and stitch the new registers in
# ============================================================================

set block [ord::get_db_block]
source $::env(RESULTS_DIR)/eco_added.tcl
source $::env(RESULTS_DIR)/eco_removed.tcl

proc net_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

# ---- removed registers ----------------------------------------------------------
# The chain ran through each released register that the new logic no longer
# has: its successor takes the register's own scan input again, repeated
# until no such output is left without a driver.
set bridged 0
set open 1
while {$open} {
  set open 0
  foreach record $eco_removed_registers {
    lassign $record name master location orient pins
    if {![dict exists $pins Q] || ![dict exists $pins SCD]} {
      continue
    }
    set output [$block findNet [dict get $pins Q]]
    if {$output eq "NULL" || [net_driven $output] || [llength [$output getITerms]] == 0} {
      continue
    }
    set input [$block findNet [dict get $pins SCD]]
    eco_touch $output
    eco_touch $input
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
      incr bridged
    }
    set open 1
  }
}

# ---- chains -----------------------------------------------------------------------
# A chain is followed from its scan input through buffers to each register's
# scan data input, then from that register's output, up to a scan output.
# Chains that enter a partition are not the top's own.
proc follow {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list end $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [eco_kind [$inst getMaster]]
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "register" && $pin eq "SCD"} {
      return [list register $inst]
    } elseif {$kind eq "macro" && [string match scan_in* $pin]} {
      return [list partition $inst]
    }
  }
  # Functional loads may share the net with the chain's own repeaters, so
  # each repeater is followed until one reaches the chain.
  if {$depth < 16} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp $::eco_repeater_cells [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [follow [$out getNet] [expr {$depth + 1}]]
          if {[lindex $found 0] ne "broken"} {
            return $found
          }
        }
      }
    }
  }
  return [list broken $net]
}

proc trace_chains {block} {
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set members {}
    set net [$bterm getNet]
    while {1} {
      lassign [follow $net] kind object
      if {$kind eq "register"} {
        if {[llength $members] > 100000} {
          error "eco scan: chain from [$bterm getName] loops"
        }
        lappend members $object
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
          error "eco scan: [$object getName] has no output on its chain"
        }
      } elseif {$kind eq "end"} {
        lappend chains [list [$bterm getName] [$object getName] $members]
        break
      } elseif {$kind eq "partition"} {
        break
      } else {
        error "eco scan: chain from [$bterm getName] is broken after [llength $members] registers at net [$object getName]"
      }
    }
  }
  return $chains
}

# Clock port behind a register's clock pin, up through buffers and gates.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set pin [expr {[eco_kind [$driver getMaster]] eq "gate" ? "CLK" : "A"}]
    set net [[$driver findITerm $pin] getNet]
  }
  error "eco scan: no clock port behind [$inst getName]"
}

# ---- stitch the new registers -------------------------------------------------------
# Each new register joins the shortest chain of its clock domain, after the
# member nearest to it.
set chains [trace_chains $block]
array set members {}
array set domain {}
foreach chain $chains {
  lassign $chain input output list
  set members($input) $list
  set domain($input) [clock_domain [lindex $list 0]]
}

set stitched 0
foreach name $eco_pending_scan {
  set inst [$block findInst $name]
  set own [clock_domain $inst]
  set target ""
  foreach input [array names members] {
    if {$domain($input) eq $own && ($target eq "" || [llength $members($input)] < [llength $members($target)])} {
      set target $input
    }
  }
  if {$target eq ""} {
    error "eco scan: no chain of the top runs on $own for $name"
  }
  # The member's output must lead straight to the next scan data input.
  set place [eco_center $inst]
  set ranked [lsort -integer -index 0 [lmap member $members($target) {list [eco_distance $place [eco_center $member]] $member}]]
  set best ""
  foreach item $ranked {
    set member [lindex $item 1]
    set member_out [[$member findITerm Q] getNet]
    set carry {}
    foreach iterm [$member_out getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend carry $iterm
      }
    }
    if {[llength $carry] == 1 && [llength [$member_out getBTerms]] == 0} {
      set best $member
      break
    }
  }
  if {$best eq ""} {
    error "eco scan: no member of $target can take $name"
  }
  set new_out [[$inst findITerm Q] getNet]
  if {$new_out eq "NULL"} {
    set new_out [eco_net $block "${name}_scan"]
    [$inst findITerm Q] connect $new_out
  }
  [lindex $carry 0] disconnect
  [lindex $carry 0] connect $new_out
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $member_out
  set index [lsearch -exact $members($target) $best]
  set members($target) [linsert $members($target) [expr {$index + 1}] $inst]
  incr stitched
}

# ---- check ------------------------------------------------------------------------
set lengths {}
foreach chain [trace_chains $block] {
  lassign $chain input output list
  lappend lengths "$input [llength $list] ([clock_domain [lindex $list 0]])"
}
puts "eco scan: $bridged scan inputs bridged over removed registers, $stitched registers stitched"
puts "eco scan: chains [join $lengths {, }]"
