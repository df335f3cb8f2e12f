# ============================================================================
# flow_gate.tcl : CI gate on a level's last layout stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set level  $::env(GATE_LEVEL)
set stage  $::env(GATE_STAGE)
set number [string index $stage 0]
set failures 0

proc verdict {rule state detail} {
  global failures
  puts [format "%-5s %-22s %s" $state $rule $detail]
  if {$state eq "FAIL"} {
    incr failures
  }
}

# ---- pending rows -----------------------------------------------------------
# Negative slack, router violations and unconstrained endpoints may stand
# open, each under a row LEVEL-flow-RULE of signoff/pending with its cause.
set pending {}
set channel [open $::env(GATE_PENDING)]
foreach line [split [read $channel] \n] {
  set key [lindex [regexp -inline {^\s*([^#\s]\S*)} $line] 1]
  if {$key ne ""} {
    lappend pending $key
  }
}
close $channel

proc judge {rule ok detail} {
  global level pending
  set listed [expr {[lsearch -exact $pending $level-flow-$rule] >= 0}]
  if {$ok && $listed} {
    verdict $rule FAIL "$detail, but $level-flow-$rule is still listed as pending"
  } elseif {$ok} {
    verdict $rule PASS $detail
  } elseif {$listed} {
    verdict $rule OPEN "$detail (pending)"
  } else {
    verdict $rule FAIL $detail
  }
}

# ---- design and constraints -------------------------------------------------
# The level's own constraint files are read rather than the stage's written
# copy, which keeps only what matched.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [expr {$number >= 4}]
set unmatched {}
with_output_to_variable sdc_log {
  foreach sdc $::env(GATE_SDC) {
    if {[catch {read_sdc $sdc} message]} {
      lappend unmatched "$sdc: $message"
    }
  }
}

foreach line [split $sdc_log \n] {
  if {[regexp -nocase {not found|does nothing|matches nothing} $line]} {
    lappend unmatched [string trim $line]
  }
}
verdict unmatched [expr {[llength $unmatched] == 0 ? "PASS" : "FAIL"}] \
  "[llength $unmatched] messages of constraints that match nothing [join [lrange $unmatched 0 4] {; }]"

# ---- slack ------------------------------------------------------------------
# Figures come from the stage's own summary. Hold is judged once the clock
# tree stands, because it is repaired there and ideal clocks say little.
set figures [dict create]
set channel [open $::env(RESULTS_DIR)/${stage}_summary.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    dict set figures {*}$line
  }
}
close $channel

set setup [dict get $figures setup_worst_slack_ns]
judge setup [expr {$setup >= 0}] "worst setup slack $setup ns"
if {$number >= 4} {
  set hold [dict get $figures hold_worst_slack_ns]
  judge hold [expr {$hold >= 0}] "worst hold slack $hold ns"
} else {
  verdict hold N/A "no clock tree yet"
}

# ---- unconstrained endpoints ------------------------------------------------
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock
}
# An input port that drives nothing is listed too. It is no endpoint, and
# sign-off's structure check holds it to the design's list of unread inputs.
set gaps 0
set unread {}
set report {}
foreach line [split $setup_log "\n"] {
  set name [string trim $line]
  if {[regexp {^Warning} $line]} {
    lappend report $line
    continue
  }
  if {$name eq ""} {
    continue
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
      && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
    lappend unread $name
    continue
  }
  incr gaps
  lappend report $line
}
judge unconstrained [expr {$gaps == 0}] "$gaps gaps, [llength $unread] unread inputs"
if {$gaps} {
  puts [join $report "\n"]
}

# ---- macros -----------------------------------------------------------------
# Every block lies placed and unrotated inside the core, on the manufacturing
# grid, and clear of every other block.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isPlaced]
      || [lsearch -exact {R0 R180 MX MY} [$inst getOrient]] < 0
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || $x % $grid != 0 || $y % $grid != 0} {
    lappend illegal [$inst getName]
    continue
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend illegal [$inst getName]
      break
    }
  }
}
verdict macros [expr {[llength $illegal] == 0 && [llength $macros] > 0 ? "PASS" : "FAIL"}] \
  "[llength $macros] blocks, [llength $illegal] illegal [lrange $illegal 0 4]"

# ---- supplies ---------------------------------------------------------------
set loose {}
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0} {
      continue
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
      lappend loose "[$inst getName]/[$mterm getName]"
    }
  }
}
verdict supplies [expr {[llength $loose] == 0 ? "PASS" : "FAIL"}] \
  "[llength $loose] supply pins unconnected [lrange $loose 0 4]"

# ---- routing ----------------------------------------------------------------
if {$number >= 5} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  verdict unrouted [expr {[llength $unrouted] == 0 ? "PASS" : "FAIL"}] \
    "[llength $unrouted] nets without wires [lrange $unrouted 0 4]"

  set drc_count 0
  set channel [open $::env(GATE_DRC)]
  set drc_count [regexp -all -line {violation type} [read $channel]]
  close $channel
  judge drc [expr {$drc_count == 0}] "$drc_count router violations"
} else {
  verdict unrouted N/A "not routed yet"
  verdict drc N/A "not routed yet"
}

if {$failures} {
  error "flow_gate: $level $stage fails $failures rules"
}
puts "flow_gate: $level $stage passes"
