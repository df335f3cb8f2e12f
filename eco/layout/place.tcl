# ============================================================================
# place.tcl : place the new cells beside the freed sites
# ============================================================================

set block [ord::get_db_block]
source $::env(RESULTS_DIR)/eco_added.tcl
source $::env(RESULTS_DIR)/eco_removed.tcl

# ---- fill ---------------------------------------------------------------------
# Fill is taken out for now and put back after routing where it still fits.
set out [open $::env(RESULTS_DIR)/eco_fill.tcl w]
puts $out "set eco_fill \{"
foreach inst [$block getInsts] {
  if {[eco_kind [$inst getMaster]] eq "fill"} {
    puts $out "  [list [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]]"
    odb::dbInst_destroy $inst
  }
}
puts $out "\}"
close $out

# ---- starting places ----------------------------------------------------------
# A replaced register starts where it stood. Every other new cell starts at
# the mean of the cells it shares a net with, repeated a few times, from the
# mean of its module's registers.
foreach record $eco_removed_registers {
  lassign $record name master location
  set released_place([eco_key $name]) $location
}
set new_cells [dict create]
foreach name $eco_added {
  dict set new_cells $name 1
}
foreach inst [$block getInsts] {
  if {[eco_kind [$inst getMaster]] eq "register" && ![dict exists $new_cells [$inst getName]]} {
    lappend module_places([lindex [split [$inst getName] .] 0]) [eco_center $inst]
  }
}
foreach module [array names module_places] {
  set places $module_places($module)
  set module_center($module) [list [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / [llength $places]}] \
                                   [expr {[tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / [llength $places]}]]
}

set movable {}
foreach name $eco_added {
  set inst [$block findInst $name]
  set key [eco_key $name]
  if {[info exists released_place($key)]} {
    set new_place($name) [concat $released_place($key) fixed]
    continue
  }
  set module [lindex [split [string range $name [string length $::eco_prefix] end] .] 0]
  if {![info exists module_center($module)]} {
    set module [lindex $::eco_modules 0]
  }
  set new_place($name) $module_center($module)
  lappend movable $inst
}

proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SCE SCD RESET_B}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 24} {
      continue
    }
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      set name [$other_inst getName]
      if {[info exists ::new_place($name)]} {
        lappend points [lrange $::new_place($name) 0 1]
      } elseif {[$other_inst isPlaced]} {
        lappend points [eco_center $other_inst]
      }
    }
  }
  return $points
}

for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $movable {
    set points [neighbours $inst]
    if {[llength $points] > 0} {
      set new_place([$inst getName]) [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
                                       [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
    }
  }
}

foreach name $eco_added {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign $new_place($name) x y
  if {[llength $new_place($name)] == 2} {
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# ---- spread and legalize ------------------------------------------------------
# Released cells are locked, so that only the new cells spread into the free
# room about their starting places and then take legal sites.
lock_released $block $eco_added
set before {}
foreach name $eco_added {
  dict set before $name [[$block findInst $name] getLocation]
}
global_placement -incremental -skip_io -density $::env(PLACE_DENSITY)
detailed_placement
unlock_released
check_placement

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moves {}
dict for {name location} $before {
  lappend moves [expr {double([eco_distance $location [[$block findInst $name] getLocation]]) / $dbu}]
}
set moves [lsort -real $moves]
puts [format "eco place: %d cells, %.1f um on average from their starting places, %.1f um at most" \
  [llength $moves] [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [lindex $moves end]]
