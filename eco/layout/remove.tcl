# ============================================================================
# remove.tcl : take out the released logic that the change replaces
# ============================================================================

set block [ord::get_db_block]
source $::env(RESULTS_DIR)/eco_changes.tcl

if {[llength $eco_changed_outputs] > 0 || [llength $eco_outside] > 0} {
  error "eco remove: the change reaches beyond $::eco_modules ([concat $eco_changed_outputs $eco_outside])"
}

# ---- registers and memory inputs --------------------------------------------
# Dropped and replaced registers leave whole. A register whose data logic
# changed stays, and only its data input is freed.
set leaving [dict create]
foreach key [concat $eco_dropped_registers $eco_replaced_registers] {
  dict set leaving $key 1
}
set changing [dict create]
foreach key $eco_changed_registers {
  dict set changing $key 1
}
set registers {}
set freed {}
foreach inst [$block getInsts] {
  if {[eco_kind [$inst getMaster]] ne "register"} {
    continue
  }
  set key [eco_key [$inst getName]]
  if {[dict exists $leaving $key]} {
    lappend registers $inst
  } elseif {[dict exists $changing $key]} {
    lappend freed [$inst findITerm D]
    dict unset changing $key
  }
}
if {[dict size $changing] > 0} {
  error "eco remove: [dict size $changing] changed registers are not in the released design: [lrange [dict keys $changing] 0 9]"
}
foreach item $eco_changed_pins {
  lassign $item name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "eco remove: $name/$pin is not in the released design"
  }
  lappend freed [$inst findITerm $pin]
}

# ---- record -----------------------------------------------------------------
# The clock, scan and reset nets of each leaving register are kept for its
# successor, and its outputs for the loads outside the changed logic.
set records {}
set keep_nets {}
set candidates {}
foreach inst $registers {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    lappend pins $pin [$net getName]
    eco_touch $net
    if {$pin in {CLK SCD SCE RESET_B}} {
      dict set keep_nets [$net getName] 1
    }
  }
  lappend records [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  lappend candidates {*}[eco_input_drivers $inst]
}
set pin_records {}
foreach iterm $freed {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  eco_touch $net
  lappend pin_records [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      lappend candidates [[$driver getInst] getName]
    }
  }
}

# ---- remove and sweep -----------------------------------------------------------
foreach inst $registers {
  odb::dbInst_destroy $inst
}
foreach iterm $freed {
  $iterm disconnect
}
set swept [eco_sweep $block $keep_nets [lsort -unique $candidates]]

set out [open $::env(RESULTS_DIR)/eco_removed.tcl w]
puts $out "set eco_removed_registers \{"
foreach record $records {
  puts $out "  [list $record]"
}
puts $out "\}\nset eco_freed_pins \{"
foreach record $pin_records {
  puts $out "  [list $record]"
}
puts $out "\}\nset eco_removed_logic \{"
foreach record $swept {
  puts $out "  [list $record]"
}
puts $out "\}"
close $out

puts "eco remove: [llength $records] registers, [llength $swept] logic cells, [llength $pin_records] inputs freed"
