# ============================================================================
# common.tcl : names and lookups shared by the ECO steps
# ============================================================================

interp recursionlimit {} 20000

set ::eco_modules  $::env(ECO_MODULES)
set ::eco_prefix   eco_
set ::eco_register_cells {^sg13g2_s?dfrbpq?_[0-9]$}
set ::eco_gate_cells     {^sg13g2_s?lgcp_[0-9]$}
set ::eco_buffer_cells   {^sg13g2_(buf|clkbuf|dlygate)}
set ::eco_repeater_cells {^sg13g2_(buf|clkbuf|dlygate|inv)}
set ::eco_fill_cells     {^sg13g2_(fill|decap)_}

array set ::eco_scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# register, gate, macro, fill or logic
proc eco_kind {master} {
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    return macro
  } elseif {[regexp $::eco_register_cells $name]} {
    return register
  } elseif {[regexp $::eco_gate_cells $name]} {
    return gate
  } elseif {[regexp $::eco_fill_cells $name] || [$master getType] eq "CORE_SPACER"} {
    return fill
  } elseif {[string match *antenna* $name]} {
    return antenna
  }
  return logic
}

# Registers are matched by their RTL name, ahead of the synthesis suffix,
# without the database's escapes.
proc eco_key {name} {
  return [string map {\\ {}} [lindex [split $name \$] 0]]
}

proc eco_owned {name} {
  foreach module $::eco_modules {
    if {[string match "$module.*" $name]} {
      return 1
    }
  }
  return 0
}

proc eco_clock_pin {pin} {
  return [regexp {^(CLK|[AB]_CLK|GATE_CLK)$} $pin]
}

# Nets whose pins change lose their wires before the incremental route.
set ::eco_touched [dict create]
proc eco_touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Logic with no load on any output, from the given instances back through
# their inputs, leaving alone drivers of a kept net. Antenna diodes on a
# swept net go with it.
proc eco_loaded {net keep_nets} {
  if {[dict exists $keep_nets [$net getName]] || [llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [eco_kind [[$load getInst] getMaster]] ne "antenna"} {
      return 1
    }
  }
  return 0
}

proc eco_sweep {block keep_nets candidates} {
  set removed {}
  while {[llength $candidates] > 0} {
    set next {}
    foreach name $candidates {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [eco_kind [$inst getMaster]] ne "logic"} {
        continue
      }
      set outputs {}
      set inputs {}
      set loaded 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          lappend outputs $net
          if {[eco_loaded $net $keep_nets]} {
            set loaded 1
          }
        } else {
          lappend inputs $net
          eco_touch $net
        }
      }
      if {[llength $outputs] == 0 || $loaded} {
        continue
      }
      foreach net $inputs {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lappend next [[$driver getInst] getName]
          }
        }
      }
      foreach net $outputs {
        foreach load [$net getITerms] {
          set diode [$load getInst]
          if {$diode ne $inst} {
            lappend removed [list [$diode getName] [[$diode getMaster] getName]]
            odb::dbInst_destroy $diode
          }
        }
      }
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
    }
    set candidates [lsort -unique $next]
  }
  return $removed
}

# Drivers of the nets on the input pins of an instance.
proc eco_input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend drivers [[$driver getInst] getName]
      }
    }
  }
  return $drivers
}

# Every other placed cell is locked, so that only the named cells move.
proc lock_released {block added} {
  set ::eco_locked {}
  set new [dict create]
  foreach name $added {
    dict set new $name 1
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
}
proc unlock_released {} {
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
}
