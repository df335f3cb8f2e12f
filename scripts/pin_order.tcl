# ============================================================================
# pin_order.tcl : pin order table from the final DEF
# ============================================================================

set level $::env(PIN_ORDER_LEVEL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PIN_ORDER_DEF)

# Only the clock that each port delay names is read here, so the budgets
# may stand at the ideal clock edge.
set ::clock_tree_built 0
read_sdc $::env(LEVEL_SDC)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---- groups ----------------------------------------------------------------
proc group_of {name} {
  switch -regexp -matchvar match -- $name {
    {^(adc_clk|adc_valid|adc_data|canc_code)([0-3])} { return port[lindex $match 2] }
    {^(adc_|canc_code)}                              { return front_end }
    {^tx_cmd_}                                       { return transmit }
    {^h}                                             { return ahb }
    {^core_clk$}                                     { return clock }
    {^core_rst_n$}                                   { return reset }
    {^(core_clk_en|reg_)}                            { return register }
    {^(corr_|cap_|stat_)}                            { return capture }
    {^(scan_|test_mode)}                             { return test }
  }
  error "pin_order: no group for pin $name"
}

# ---- clock domains ---------------------------------------------------------
# A clock pin belongs to its own clock.  An input takes the clock of its
# input delay, which is set at the port even where nothing loads it, and an
# output the clock of its output delay at the end of its paths.  A pin timed
# only by a bound without a clock, or held by case analysis, is async.
proc clock_domain {name direction} {
  set port [get_ports $name]
  set pin  [sta::get_port_pin $port]
  if {$direction eq "in"} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      set clocks [get_property $pin clock_domains]
    }
    set ends [find_timing_paths -from $port]
  } else {
    set clocks {}
    set ends [find_timing_paths -to $port]
    foreach end $ends {
      set clock [get_property $end endpoint_clock]
      if {$clock ne ""} {
        lappend clocks $clock
      }
    }
  }
  if {[llength $clocks] > 0} {
    return [join [lsort -unique [lmap clock $clocks {get_name $clock}]] /]
  }
  if {[llength $ends] > 0 || [sta::pin_case_logic_value $pin] in {0 1}} {
    return async
  }
  return none
}

# ---- pins ------------------------------------------------------------------
# South and north edges run west to east, west and east edges north to south.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    error "pin_order: pin $name is not placed"
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] <= [$die yMin]} {
    lassign [list south 0 $x] edge rank position
  } elseif {[$box yMax] >= [$die yMax]} {
    lassign [list north 1 $x] edge rank position
  } elseif {[$box xMin] <= [$die xMin]} {
    lassign [list west 2 [expr {-$y}]] edge rank position
  } elseif {[$box xMax] >= [$die xMax]} {
    lassign [list east 3 [expr {-$y}]] edge rank position
  } else {
    error "pin_order: pin $name is off the die edge"
  }
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "out" : "in"}]
  lappend rows [list $rank $position $level $name $edge $layer \
                  [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
                  $direction [clock_domain $name $direction] [group_of $name]]
}
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

file mkdir $::env(PIN_ORDER_ROWS)
set channel [open [file join $::env(PIN_ORDER_ROWS) $level.rows] w]
foreach row $rows {
  puts $channel [join [lrange $row 2 end] " "]
}
close $channel

set unclocked {}
foreach row $rows {
  if {[lindex $row 9] eq "none"} {
    lappend unclocked [lindex $row 3]
  }
}
puts "pin_order: $level [llength $rows] pins, [llength $unclocked] with no clock and no constant [join [lrange $unclocked 0 4]]"

# ---- table -----------------------------------------------------------------
# Written once every level has its rows, in the order of the levels given.
set parts [lmap part $::env(PIN_ORDER_LEVELS) {file join $::env(PIN_ORDER_ROWS) $part.rows}]
set missing {}
foreach part $parts {
  if {![file exists $part]} {
    lappend missing $part
  }
}
if {[llength $missing] > 0} {
  puts "pin_order: table left for the rows of [join $missing { and }]"
} else {
  set lines {}
  foreach part $parts {
    set source [open $part]
    foreach line [split [string trim [read $source]] \n] {
      lappend lines [regexp -all -inline {\S+} $line]
    }
    close $source
  }

  # Each column as wide as its longest entry.
  set header {Level Pin Edge Layer "x (um)" "y (um)" Dir Clock Group}
  set widths [lmap field $header {string length $field}]
  foreach line $lines {
    set widths [lmap width $widths field $line {expr {max($width, [string length $field])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  proc table_line {widths fields} {
    set cells [lmap width $widths field $fields {format %-${width}s $field}]
    string trimright [join $cells "  "]
  }

  set channel [open $::env(PIN_ORDER_TABLE) w]
  puts $channel ".. [string repeat = 76]"
  puts $channel ".. pin_order.rst : pin order of both levels"
  puts $channel ".. [string repeat = 76]"
  puts $channel ".. Generated by scripts/pin_order.tcl from the final DEF of each level"
  puts $channel ".. and its functional constraints (make pin-order). Do not edit."
  puts $channel ""
  puts $channel $rule
  puts $channel [table_line $widths $header]
  puts $channel $rule
  foreach line $lines {
    puts $channel [table_line $widths $line]
  }
  puts $channel $rule
  close $channel
  puts "pin_order: [llength $lines] pins of [join $::env(PIN_ORDER_LEVELS) { and }] in $::env(PIN_ORDER_TABLE)"
}
