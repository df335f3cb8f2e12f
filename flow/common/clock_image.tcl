# ============================================================================
# clock_image.tcl : clock tree records of a level for its picture
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc microns {args} {
  lmap value $args {format %.3f [expr {$value / $::scale}]}
}

proc centre {box} {
  microns [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_name {net} {
  expr {$net eq "NULL" ? "-" : [$net getName]}
}

# ---- trace to gate or port ---------------------------------------------------
# Returns the first clock gate behind a net, port:NAME for a port, or - for
# any other driver.  The buffers and inverters passed are kept for the tree.
proc clock_root {net} {
  if {$net eq "NULL"} {
    return -
  }
  set name [$net getName]
  if {[info exists ::root_of($name)]} {
    return $::root_of($name)
  }
  set ::root_of($name) -
  set root -
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root port:[$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set root [$inst getName]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set input [[$inst findITerm A] getNet]
      set root  [clock_root $input]
      set ::passes([$inst getName]) [list $inst $input $net]
    }
  }
  set ::root_of($name) $root
  return $root
}

# Gates and ports that some register or gate is behind.
proc is_clock {root} {
  info exists ::clock_roots($root)
}

# ---- gates and registers -----------------------------------------------------
set gates {}
set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    set input [[$inst findITerm CLK] getNet]
    lappend gates [list $inst $input [clock_root $input]]
  } elseif {[string match sg13g2_*df* $master]} {
    set input [[$inst findITerm CLK] getNet]
    lappend registers [list $inst $input [clock_root $input]]
  }
}
foreach item [concat $gates $registers] {
  set clock_roots([lindex $item 2]) 1
  set clock_roots([[lindex $item 0] getName]) 1
}
unset -nocomplain clock_roots(-)

set out [open $::env(CLOCK_RECORDS) w]
puts $out "die [microns {*}[lmap side {xMin yMin xMax yMax} {[$block getDieArea] $side}]]"

foreach item $gates {
  lassign $item inst input root
  set name [$inst getName]
  set kind [expr {[regexp {^u_gate(_[a-z]+)?[./]u_icg$} $name] ? "regional" : "local"}]
  puts $out "gate $name $kind [centre [$inst getBBox]] $root [net_name $input] [net_name [[$inst findITerm GCLK] getNet]]"
}
foreach item $registers {
  lassign $item inst input root
  puts $out "register [$inst getName] [centre [$inst getBBox]] $root [net_name $input]"
}

# ---- macros and their clock pins ---------------------------------------------
# A macro input counts as a clock pin when its net traces back to a clock
# port or gate, which takes in the partitions' core_clk and the SRAM clocks.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [[$inst getMaster] getName] [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![is_clock [clock_root [$iterm getNet]]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set place [expr {$found ? [microns $x $y] : [centre $box]}]
    puts $out "sink [$inst getName]/[[$iterm getMTerm] getName] $place [net_name [$iterm getNet]]"
  }
}

# ---- clock ports -------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[is_clock port:[$bterm getName]]} {
    puts $out "port [$bterm getName] [centre [$bterm getBBox]] [net_name [$bterm getNet]]"
  }
}

# ---- buffers and inverters ---------------------------------------------------
foreach name [lsort [array names passes]] {
  lassign $passes($name) inst input output
  set root [clock_root $output]
  if {![is_clock $root]} {
    continue
  }
  set kind [expr {[string match clock_trunk_* $name] ? "trunk" : "tree"}]
  puts $out "buffer $name [[$inst getMaster] getName] $kind [centre [$inst getBBox]] $root [net_name $input] [net_name $output]"
}

close $out
