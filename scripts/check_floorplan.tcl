# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan rules
# ============================================================================

set level $::env(CHECK_LEVEL)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc um {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc verdict {rule ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $rule $detail]
  } else {
    puts [format "FAIL  %-22s %s" $rule $detail]
    incr failures
  }
}

proc corners {box {margin 0}} {
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ---- instances by kind ----------------------------------------------------------
set partitions {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "rx_port"} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}

# ---- placement --------------------------------------------------------------------
set unplaced 0
foreach inst [concat $partitions $srams $cells] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict placed [expr {$unplaced == 0 && [llength $cells] > 0}] \
  "[llength $cells] cells, [llength $srams] SRAMs, [llength $partitions] partitions, $unplaced unplaced"

# ---- utilization ------------------------------------------------------------------
# Cells and SRAMs over the core area that is left to them; a partition and
# a channel count as taken.
set used 0.0
foreach inst [concat $cells $srams] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst $partitions {
  set box [$inst getBBox]
  set free [expr {$free - [um [$box dx]] * [um [$box dy]]}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free [expr {$free - [um [$box dx]] * [um [$box dy]]}]
}
# Release 3.0's smaller cores start near 72% and end near 76% with the
# tree and the repairs (Arakan-RBB Specification, section 9).
set utilization [expr {100.0 * $used / $free}]
verdict utilization [expr {$utilization >= 55.0 && $utilization <= 80.0}] \
  [format "%.1f%% of the free core (55 to 80%%)" $utilization]

# ---- macros: orientation and facing pairs -----------------------------------------
# Every SRAM is R0 or MX, and each MX one has an R0 one right above it, with
# the band between their pin edges at most 60 um high.
set bad_orient {}
set unpaired {}
foreach inst $srams {
  set orient [$inst getOrient]
  if {$orient ne "R0" && $orient ne "MX"} {
    lappend bad_orient "[$inst getName]:$orient"
  }
}
foreach lower $srams {
  if {[$lower getOrient] ne "MX"} {
    continue
  }
  set lower_box [$lower getBBox]
  set partner ""
  foreach upper $srams {
    set upper_box [$upper getBBox]
    set band [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    if {[$upper getOrient] eq "R0" && $band >= 0 && $band <= 60.0 &&
        [$upper_box xMin] < [$lower_box xMax] && [$lower_box xMin] < [$upper_box xMax]} {
      set partner $upper
    }
  }
  if {$partner eq ""} {
    lappend unpaired [$lower getName]
  }
}
set r0_count 0
set mx_count 0
foreach inst $srams {
  switch [$inst getOrient] {
    R0 { incr r0_count }
    MX { incr mx_count }
  }
}
verdict macro_orientation [expr {[llength $bad_orient] == 0}] "R0 or MX only [join $bad_orient]"
verdict macro_pairs [expr {[llength $unpaired] == 0 && $r0_count == $mx_count && 2 * $r0_count == [llength $srams]}] \
  "[llength $srams] SRAMs, $mx_count MX each below an R0 one [join $unpaired]"

# ---- keep-outs ----------------------------------------------------------------------
# No cell within 1 um of an SRAM or a partition, and none in a channel.
set intruders 0
set keep_outs {}
foreach macro [concat $srams $partitions] {
  lappend keep_outs [corners [$macro getBBox] $dbu]
}
foreach blockage [$block getBlockages] {
  lappend keep_outs [corners [$blockage getBBox]]
}
foreach inst $cells {
  set box [corners [$inst getBBox]]
  foreach keep $keep_outs {
    if {[overlaps $box $keep]} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells in macro keep-outs or channels"

# ---- routing layers -----------------------------------------------------------------
# The flow's layers against the level's limits file.
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $text -> supply_layer
verdict routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer && $::env(MIN_ROUTING_LAYER) eq "Metal2"}] \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit $top_layer"

set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {[llength $high_pins] == 0}] "signal pins at most on $top_layer [lrange $high_pins 0 4]"
verdict supply_pins [expr {[dict keys $supply_layers] eq [list $supply_layer]}] \
  "supply pins on [dict keys $supply_layers], limit $supply_layer"

# ---- pins ---------------------------------------------------------------------------
proc pin_side {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return [list none 0]
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] <= [$die yMin]} { return [list south $x] }
  if {[$box yMax] >= [$die yMax]} { return [list north $x] }
  if {[$box xMin] <= [$die xMin]} { return [list west [expr {-$y}]] }
  if {[$box xMax] >= [$die xMax]} { return [list east [expr {-$y}]] }
  return [list inside 0]
}

proc pin_layer {name} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  [[lindex [$bpin getBoxes] 0] getTechLayer] getName
}

proc bus {base width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$base\[$bit\]"
  }
  return $bits
}

# Lowest edge of the pins of a list; a missing pin counts as at the bottom.
proc pins_lowest {names} {
  set block [ord::get_db_block]
  set lowest [[$block getDieArea] yMax]
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      return [[$block getDieArea] yMin]
    }
    set lowest [expr {min($lowest, [[[lindex [$bterm getBPins] 0] getBBox] yMin])}]
  }
  return $lowest
}

# Group names with each run of one group counted once.
proc group_runs {groups} {
  set runs {}
  foreach group $groups {
    if {[lindex $runs end] ne $group} {
      lappend runs $group
    }
  }
  return $runs
}

# ---- pin order ----------------------------------------------------------------------
# committed rows of this level
set table {}
set channel [open $::env(CHECK_PIN_ORDER)]
foreach line [split [read $channel] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [regexp {^\.\.|^=+(\s+=+)*\s*$|^Level\s} $line]} {
    continue
  }
  if {[llength $fields] != 9} {
    error "check_floorplan: unparsed line in the pin order: $line"
  }
  if {[lindex $fields 0] eq $level} {
    lappend table $fields
  }
}
close $channel

# Every signal pin is in the table, on the table's edge and layer.
set listed [dict create]
foreach row $table {
  dict set listed [lindex $row 1] $row
}
set signal_pins 0
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
    if {![dict exists $listed [$bterm getName]]} {
      lappend unlisted [$bterm getName]
    }
  }
}
set missing {}
set misplaced {}
set on_edge [dict create]
foreach row $table {
  lassign $row row_level name edge layer
  lassign [pin_side $name] pin_edge position
  if {$pin_edge eq "none"} {
    lappend missing $name
  } elseif {$pin_edge ne $edge || [pin_layer $name] ne $layer} {
    lappend misplaced "$name:$pin_edge/[pin_layer $name]"
  } else {
    dict set on_edge $name $position
  }
}
verdict pin_table [expr {[llength $table] > 0 && [llength $missing] == 0 && [llength $unlisted] == 0}] \
  "[llength $table] pins in the pin order, $signal_pins placed, [llength $missing] missing,\
   [llength $unlisted] not in the order [join [lrange [concat $missing $unlisted] 0 4]]"
verdict pin_edges [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off the edge or layer of the pin order [join [lrange $misplaced 0 4]]"

# Each edge holds its pins, and so its groups, in the table's order: west to
# east on the south and north edges, north to south on the others.  Two pins
# at one position fail too, since their order can't be told.
foreach edge {south north west east} {
  set expected {}
  set expected_groups {}
  set placed {}
  foreach row $table {
    lassign $row row_level name row_edge layer x y direction clock group
    if {$row_edge ne $edge} {
      continue
    }
    lappend expected_groups $group
    if {[dict exists $on_edge $name]} {
      lappend expected $name
      lappend placed [list [dict get $on_edge $name] $name $group]
    }
  }
  if {$expected_groups eq ""} {
    continue
  }
  set placed [lsort -integer -index 0 $placed]
  set names [lmap pin $placed {lindex $pin 1}]
  set positions [lsort -unique [lmap pin $placed {lindex $pin 0}]]
  set out_of_order ""
  foreach name $names want $expected {
    if {$name ne $want} {
      set out_of_order ", committed [group_runs $expected_groups], first out of order $name"
      break
    }
  }
  set ok [expr {$out_of_order eq "" && [llength $positions] == [llength $names]}]
  set along [expr {$edge in {south north} ? "west to east" : "north to south"}]
  verdict pin_order_$edge $ok \
    "[llength $names] pins $along, groups [group_runs [lmap pin $placed {lindex $pin 2}]]$out_of_order"
}

# ---- pins of each level -------------------------------------------------------------
if {$level eq "rx_port"} {
  set lowest [pins_lowest [concat scan_en test_mode [bus scan_in 5] [bus scan_out 5]]]
  verdict scan_pins_north [expr {$lowest > [$die yMin] + 0.75 * [$die dy]}] \
    [format "scan pins above %.0f um of %.0f" [um $lowest] [um [$die dy]]]
} else {
  set north_pins {}
  foreach bterm [$block getBTerms] {
    if {[lindex [pin_side [$bterm getName]] 0] eq "north"} {
      lappend north_pins [$bterm getName]
    }
  }
  set clock_x [lindex [pin_side core_clk] 1]
  verdict pins_north [expr {$north_pins eq "core_clk" && abs($clock_x - ([$die xMin] + [$die xMax]) / 2) < 20 * $dbu}] \
    "only core_clk, at the centre: $north_pins"
  set partition_top 0
  foreach inst $partitions {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
  set lowest [pins_lowest [concat core_rst_n scan_en test_mode [bus scan_in 25] [bus scan_out 25]]]
  verdict west_pins_north [expr {$lowest >= $partition_top}] "reset and scan pins north of the partitions"
}

# ---- top: die, partitions, channels and column -------------------------------------
if {$level ne "rx_port"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict die_ratio [expr {abs($ratio - 2.0) < 0.01}] [format "width over height %.3f" $ratio]

  set row {}
  foreach inst $partitions {
    lappend row [list [[$inst getBBox] xMin] $inst]
  }
  set row [lsort -integer -index 0 $row]
  set names {}
  set orients {}
  set bottoms {}
  foreach item $row {
    lappend names [[lindex $item 1] getName]
    lappend orients [[lindex $item 1] getOrient]
    lappend bottoms [[[lindex $item 1] getBBox] yMin]
  }
  verdict partitions [expr {$names eq {u_port0 u_port1 u_port2 u_port3} && [lsort -unique $orients] eq "R0"
                            && [llength [lsort -unique $bottoms]] == 1}] \
    "$names west to east, $orients, in one row"

  set channels {}
  set uncovered 0
  for {set i 0} {$i < [llength $row] - 1} {incr i} {
    set west [[lindex $row $i 1] getBBox]
    set east [[lindex $row [expr {$i + 1}] 1] getBBox]
    lappend channels [format %.2f [um [expr {[$east xMin] - [$west xMax]}]]]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin] &&
          [$box yMin] <= [$west yMin] && [$box yMax] >= [$west yMax] && ![$blockage isSoft]} {
        set covered 1
      }
    }
    if {!$covered} {
      incr uncovered
    }
  }
  set widest 0.0
  foreach width $channels {
    set widest [expr {max($widest, $width)}]
  }
  verdict channels [expr {$widest > 0 && $widest <= 40.0 && $uncovered == 0}] \
    "widths $channels um, $uncovered without a full placement blockage"

  set east_edge [[lindex $row end 1] getBBox]
  set misplaced {}
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMin] < [$east_edge xMax] || [$box yMax] > [$east_edge yMax]} {
      lappend misplaced [$inst getName]
    }
  }
  verdict east_column [expr {[llength $misplaced] == 0 && [llength $srams] == 6}] \
    "[llength $srams] SRAMs east of u_port3 and south of the strip [lrange $misplaced 0 2]"
}

# ---- clock gates --------------------------------------------------------------------
proc gate_distance {gate x y} {
  set box [$gate getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
  um [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}
# The regional gate is u_gate; the local gates below it are placed among
# their registers.
set gates {}
foreach inst $cells {
  if {[string match *lgcp* [[$inst getMaster] getName]] && [regexp {^u_gate[./]u_icg$} [$inst getName]]} {
    lappend gates $inst
  }
}
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
if {$level eq "rx_port"} {
  set distance [expr {[llength $gates] == 1 ? [gate_distance [lindex $gates 0] $clock_x $clock_y] : 1e9}]
  verdict clock_gate [expr {$distance <= 20.0}] [format "%d gate, %.1f um from core_clk" [llength $gates] $distance]
} else {
  set strip_y0 0
  foreach inst $partitions {
    set strip_y0 [expr {max($strip_y0, [[$inst getBBox] yMax])}]
  }
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set combine [$block findInst u_gate_combine.u_icg]
  set sched [$block findInst u_gate_sched.u_icg]
  set ok [expr {$combine ne "NULL" && $sched ne "NULL"}]
  if {$ok} {
    set combine_box [$combine getBBox]
    set sched_box [$sched getBBox]
    set ok [expr {abs([$combine_box xMin] - $centre_x) < 50 * $dbu && [$combine_box yMin] >= $strip_y0
                  && [$sched_box xMax] > [$core xMax] - 100 * $dbu && [$sched_box yMin] >= $strip_y0}]
  }
  verdict clock_gates $ok "combine gate at the strip centre, sched gate at its east end"
}

# ---- scan chains --------------------------------------------------------------------
# Every register is a scan register, and each chain runs from scan_in to
# scan_out through registers of one clock, never ending on a synchronizer's
# first stage; chains of one clock differ by at most 10%.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return ""
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [lindex $driver 1]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follows a scan connection back through buffers, delay cells and inverters,
# which repair puts in as pairs; an odd count inverts the chain.
proc scan_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] ne "inst"} {
      return [concat $driver $inversions]
    }
    set inst [lindex $driver 1]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
      if {[string match sg13g2_inv* $master]} {
        incr inversions
      }
    } else {
      return [concat $driver $inversions]
    }
  }
  return ""
}

set plain 0
set registers {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} {
    incr plain
  } elseif {[string match sg13g2_sdf* $master]} {
    lappend registers $inst
  }
}
verdict scan_registers [expr {$plain == 0 && [llength $registers] > 0}] \
  "[llength $registers] scan registers, $plain plain ones"

set scan_outs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend scan_outs $bit
  }
}
set chain_lengths [dict create]
set broken {}
set visited 0
foreach bit [lsort -integer $scan_outs] {
  set source [scan_source [[$block findBTerm "scan_out\[$bit\]"] getNet]]
  if {[lindex $source 2] % 2} {
    lappend broken "$bit:inverted at scan_out"
  }
  set length 0
  set clocks {}
  set last_name ""
  while {[lindex $source 0] eq "inst"} {
    set inst [lindex $source 1]
    set master [[$inst getMaster] getName]
    if {$master eq "rx_port"} {
      break
    }
    if {![string match sg13g2_sdf* $master]} {
      lappend broken "$bit:[$inst getName]"
      break
    }
    if {$length == 0} {
      set last_name [$inst getName]
    }
    dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
    incr length
    if {$length > 100000} {
      lappend broken "$bit:loop"
      break
    }
    set source [scan_source [[$inst findITerm SCD] getNet]]
    if {[lindex $source 2] % 2} {
      lappend broken "$bit:inverted before [$inst getName]"
    }
  }
  if {[lindex $source 0] eq "inst" && [[[lindex $source 1] getMaster] getName] eq "rx_port"} {
    continue
  }
  if {$length == 0} {
    if {[lindex $source 0] eq "" || [string match sg13g2_tie* [[[lindex $source 1] getMaster] getName]]} {
      lappend broken "$bit:unstitched"
    }
    continue
  }
  if {[lrange $source 0 1] ne [list port "scan_in\[$bit\]"]} {
    lappend broken "$bit:starts at [lindex $source 1]"
  }
  if {[dict size $clocks] != 1} {
    lappend broken "$bit:clocks [dict keys $clocks]"
  }
  if {[regexp {(^|[./])meta(_reg)?(\[|$|_|\$)} $last_name]} {
    lappend broken "$bit:ends on $last_name"
  }
  dict lappend chain_lengths [lindex [dict keys $clocks] 0] $length
  incr visited $length
}
set unbalanced {}
dict for {clock lengths} $chain_lengths {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > 1.1 * $shortest} {
    lappend unbalanced "$clock:$shortest-$longest"
  }
}
verdict scan_chains [expr {[llength $broken] == 0 && $visited == [llength $registers]}] \
  "$visited of [llength $registers] registers on chains [lrange $broken 0 4]"
verdict scan_balance [expr {[llength $unbalanced] == 0 && [dict size $chain_lengths] > 0}] \
  "chain lengths [dict map {clock lengths} $chain_lengths {set lengths}] $unbalanced"

# ---- result -------------------------------------------------------------------------
if {$failures > 0} {
  puts "check_floorplan: $level FAILED $failures rules"
  exit 1
}
puts "check_floorplan: $level passed"
