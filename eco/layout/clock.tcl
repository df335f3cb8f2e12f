# ============================================================================
# clock.tcl : new registers onto leaf buffers of their regional tree
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
source $::env(RESULTS_DIR)/eco_added.tcl

set fanout_limit 8
set reach [expr {150 * $dbu}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# ---- tree below each root ------------------------------------------------------
# Buffers and inverters are followed down from the root; a net that clocks a
# register is a leaf. The nets that feed the leaves' drivers are the places
# where a new leaf of the same cell keeps the tree's level and polarity.
proc tree_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [eco_kind [$inst getMaster]]
      if {$kind eq "register"} {
        set leaf 1
      } elseif {$kind eq "logic" && [regexp $::eco_repeater_cells [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  set parents {}
  foreach net $leaves {
    set driver [driver_of $net]
    if {$driver ne "" && [eco_kind [[$driver getInst] getMaster]] eq "logic"} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend parents [$iterm getNet]
        }
      }
    }
  }
  return [list $leaves [lsort -unique $parents]]
}

proc root_net {block root} {
  lassign $root inst pin
  if {$inst eq ""} {
    return [[$block findBTerm $pin] getNet]
  }
  return [[[$block findInst $inst] findITerm $pin] getNet]
}

# ---- attach ---------------------------------------------------------------------
# Each register takes the nearest leaf with a free place. Where none lies
# within reach, a new leaf of the nearest leaf driver's cell is hung on the
# nearest net that feeds leaf drivers and has a free place, next to the
# register.
set added_buffers {}
set attached 0
set by_root {}
foreach item $eco_pending_clock {
  lassign $item name root
  dict lappend by_root $root $name
}
dict for {root names} $by_root {
  lassign [tree_nets [root_net $block $root]] leaves branches
  if {[llength $leaves] == 0} {
    error "eco clock: no leaf below [join $root /]"
  }
  foreach name $names {
    set inst [$block findInst $name]
    set place [eco_center $inst]
    set best ""
    set best_distance 0
    foreach net $leaves {
      if {[load_count $net] >= $fanout_limit} {
        continue
      }
      set distance [eco_distance $place [eco_center [[driver_of $net] getInst]]]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $reach} {
      set parent ""
      set parent_distance 0
      foreach net $branches {
        if {[load_count $net] >= $fanout_limit} {
          continue
        }
        set distance [eco_distance $place [eco_center [[driver_of $net] getInst]]]
        if {$parent eq "" || $distance < $parent_distance} {
          set parent $net
          set parent_distance $distance
        }
      }
      if {$parent eq ""} {
        error "eco clock: no net below [join $root /] has room for a new leaf"
      }
      set model ""
      foreach iterm [$parent getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp $::eco_repeater_cells [[$load getMaster] getName]]} {
          set model $load
        }
      }
      set buffer_name "${::eco_prefix}clock_leaf_[llength $added_buffers]"
      set buffer [odb::dbInst_create $block [$model getMaster] $buffer_name]
      set best [odb::dbNet_create $block "${buffer_name}_net"]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $parent
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $best
        }
      }
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      lappend added_buffers $buffer_name
      lappend leaves $best
    }
    [$inst findITerm CLK] connect $best
    incr attached
  }
}

# ---- legalize the new buffers -------------------------------------------------------
if {[llength $added_buffers] > 0} {
  lock_released $block $added_buffers
  detailed_placement
  unlock_released
  check_placement
}

set out [open $::env(RESULTS_DIR)/eco_clock.tcl w]
puts $out "set eco_clock_buffers [list $added_buffers]"
close $out
puts "eco clock: $attached registers attached, [llength $added_buffers] new leaf buffers"
