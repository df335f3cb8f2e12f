# ============================================================================
# insert.tcl : the resynthesized logic of the changed modules
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(RESULTS_DIR)/eco_netlist.tcl
source $::env(RESULTS_DIR)/eco_removed.tcl
source $::env(RESULTS_DIR)/eco_changes.tcl

# ---- new netlist --------------------------------------------------------------
foreach cell $eco_cells {
  lassign $cell name master kind pins
  set new_master($name) $master
  set new_kind($name) $kind
  set new_pins($name) $pins
  foreach {pin direction net} $pins {
    if {$direction eq "out"} {
      set new_driver($net) [list $name $pin]
    }
  }
}
foreach port $eco_ports {
  lassign $port name direction net
  if {$direction eq "input"} {
    set new_driver($net) [list {} $name]
  }
}

# Driver of a new net behind the netlist's own buffers.
proc new_root {net} {
  while {[info exists ::new_driver($net)]} {
    lassign $::new_driver($net) inst pin
    if {$inst eq "" || ![regexp $::eco_buffer_cells $::new_master($inst)]} {
      return [list $inst $pin]
    }
    foreach {input direction from} $::new_pins($inst) {
      if {$direction eq "in"} {
        set net $from
      }
    }
  }
  return {}
}

# ---- released design ------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[eco_kind [$inst getMaster]] eq "register"} {
    set released_register([eco_key [$inst getName]]) $inst
  }
}
foreach record $eco_removed_registers {
  lassign $record name master location orient pins
  set removed([eco_key $name]) $pins
}

proc pin_net {pins pin} {
  if {[dict exists $pins $pin]} {
    return [dict get $pins $pin]
  }
  return {}
}

# ---- registers ----------------------------------------------------------------
# A replaced register keeps the output, clock, scan and reset nets of the
# one it replaces. A new one takes the reset and scan enable nets of a
# released register with the same reset source, and gets its clock and chain
# later.
set added {}
set new_registers {}
set pending_clock {}
set pending_scan {}
array set reset_net {}
set arriving [dict create]
foreach key [concat $eco_added_registers $eco_replaced_registers] {
  dict set arriving $key 1
}
foreach name [array names new_kind] {
  if {$new_kind($name) eq "register" && [dict exists $arriving [eco_key $name]]} {
    lappend new_registers $name
  }
}
set new_registers [lsort $new_registers]

foreach name [array names new_kind] {
  set key [eco_key $name]
  if {$new_kind($name) ne "register" || ![eco_owned $name] || ![info exists released_register($key)]} {
    continue
  }
  set inst $released_register($key)
  foreach {pin direction net} $new_pins($name) {
    if {$pin eq "RESET_B"} {
      set reset_net([new_root $net]) [[[$inst findITerm RESET_B] getNet] getName]
    }
  }
  set scan_enable [[[$inst findITerm SCE] getNet] getName]
}

foreach name $new_registers {
  set key [eco_key $name]
  set old [expr {[info exists removed($key)] ? $removed($key) : {}}]
  set master [$db findMaster $::eco_scan_twin($new_master($name))]
  set inst [odb::dbInst_create $block $master $name]
  lappend added $name

  foreach {pin direction net} $new_pins($name) {
    set iterm [$inst findITerm $pin]
    if {$direction eq "out"} {
      set old_net [pin_net $old $pin]
      set target [expr {$old_net ne "" ? [$block findNet $old_net] : [eco_net $block $::eco_prefix$net]}]
      $iterm connect $target
      set copied($net) $target
    } elseif {$pin eq "CLK"} {
      if {[pin_net $old CLK] ne ""} {
        $iterm connect [$block findNet [pin_net $old CLK]]
      } else {
        lappend pending_clock [list $name [new_root $net]]
      }
    } elseif {$pin eq "RESET_B"} {
      set root [new_root $net]
      if {[pin_net $old RESET_B] ne ""} {
        $iterm connect [$block findNet [pin_net $old RESET_B]]
      } elseif {[info exists reset_net($root)]} {
        $iterm connect [$block findNet $reset_net($root)]
      } else {
        error "eco insert: no released reset net for $name from $root"
      }
    }
  }
  set enable [expr {[pin_net $old SCE] ne "" ? [pin_net $old SCE] : $scan_enable}]
  [$inst findITerm SCE] connect [$block findNet $enable]
  if {[pin_net $old SCD] ne ""} {
    [$inst findITerm SCD] connect [$block findNet [pin_net $old SCD]]
  } else {
    lappend pending_scan $name
  }
}

# ---- logic cones ------------------------------------------------------------------
# Each data input of a new register or memory takes a copy of its fan-in
# cone from the new netlist, back to registers, memories, gates and ports,
# which are joined to the released design's nets of the same names.
proc port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp $::eco_buffer_cells [[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

proc instance_net {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco insert: $inst_name is not in the released design"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [eco_net $block $::eco_prefix$inst_name.$pin]
    $iterm connect $net
  }
  return $net
}

proc copy_net {block net} {
  if {[info exists ::copied($net)]} {
    return $::copied($net)
  }
  if {![info exists ::new_driver($net)]} {
    error "eco insert: new net $net has no driver"
  }
  lassign $::new_driver($net) inst pin
  if {$inst eq ""} {
    set ::copied($net) [port_net $block $pin]
    return $::copied($net)
  }
  switch $::new_kind($inst) {
    register {
      set key [eco_key $inst]
      if {![info exists ::released_register($key)]} {
        error "eco insert: register $inst has no net $pin"
      }
      set ::copied($net) [instance_net $block [$::released_register($key) getName] $pin]
      return $::copied($net)
    }
    macro -
    gate {
      set ::copied($net) [instance_net $block $inst $pin]
      return $::copied($net)
    }
  }
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $::new_master($inst)] $::eco_prefix$inst]
  lappend ::added [$copy getName]
  foreach {cell_pin direction cell_net} $::new_pins($inst) {
    if {$direction eq "out"} {
      set target [eco_net $block $::eco_prefix$cell_net]
      [$copy findITerm $cell_pin] connect $target
      set ::copied($cell_net) $target
    }
  }
  foreach {cell_pin direction cell_net} $::new_pins($inst) {
    if {$direction eq "in"} {
      [$copy findITerm $cell_pin] connect [copy_net $block $cell_net]
    }
  }
  return $::copied($net)
}

foreach name $new_registers {
  set inst [$block findInst $name]
  foreach {pin direction net} $new_pins($name) {
    if {$direction eq "in" && $pin ni {CLK RESET_B}} {
      [$inst findITerm $pin] connect [copy_net $block $net]
    }
  }
  if {$name in $pending_scan} {
    [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
  }
}
set changed_registers {}
foreach name [array names new_kind] {
  if {$new_kind($name) eq "register" && [eco_key $name] in $eco_changed_registers} {
    lappend changed_registers $name
  }
}
foreach name $changed_registers {
  set inst $released_register([eco_key $name])
  foreach {pin direction net} $new_pins($name) {
    if {$pin eq "D"} {
      [$inst findITerm D] connect [copy_net $block $net]
    }
  }
}
foreach record $eco_freed_pins {
  lassign $record name pin old_net
  if {$pin eq "D" || ![info exists new_pins($name)]} {
    continue
  }
  foreach {new_pin direction net} $new_pins($name) {
    if {$new_pin eq $pin} {
      [[$block findInst $name] findITerm $pin] connect [copy_net $block $net]
    }
  }
}

# ---- loads left without a driver ---------------------------------------------------
# Outputs of released registers that no new register drives may feed only
# the chain, which the scan step joins again.
set orphans {}
foreach record $eco_removed_registers {
  lassign $record name master location orient pins
  foreach {pin net_name} $pins {
    if {$pin ni {Q Q_N}} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
    if {$driven} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load_master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] ne "SCD" && ![regexp $::eco_buffer_cells $load_master]} {
        lappend orphans "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $orphans] > 0} {
  error "eco insert: [llength $orphans] loads of removed registers have no driver: [lrange $orphans 0 20]"
}

set out [open $::env(RESULTS_DIR)/eco_added.tcl w]
puts $out "set eco_added [list $added]"
puts $out "set eco_pending_clock [list $pending_clock]"
puts $out "set eco_pending_scan [list $pending_scan]"
close $out

puts "eco insert: [llength $new_registers] registers, [llength $changed_registers] with new data logic,\
  [expr {[llength $added] - [llength $new_registers]}] logic cells, [llength $pending_clock] registers to clock,\
  [llength $pending_scan] to stitch"
