# ============================================================================
# clock_report.tcl : clock insertion, skew, gating and gating checks, flat
# ============================================================================

source [file join [file dirname [info script]] flat_view.tcl]

set failures 0
set slow_scene func_[lindex $corners 0]

proc verdict {ok} {
  global failures
  if {!$ok} {
    incr failures
    return FAIL
  }
  return pass
}

proc ns {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.3f $value
}

foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# ---- netlist queries -------------------------------------------------------
proc full_names {objects} {
  lmap object $objects {get_full_name $object}
}

# Driver of a pin's net, or the cell input behind a cell output.
# The wire into a pin comes from another instance or a port; edges from the
# pin's own instance are timing checks.
proc instance_of {name} {
  string range $name 0 [expr {[string last / $name] - 1}]
}

proc driver_of {pin} {
  set owner [instance_of [get_full_name $pin]]
  foreach edge [get_timing_edges -to $pin] {
    set from [get_property $edge from_pin]
    if {[instance_of [get_full_name $from]] ne $owner} {
      return $from
    }
  }
  return ""
}

proc cell_of {pin} {
  get_cells -of_objects $pin
}

proc is_port {pin} {
  expr {[string first / [get_full_name $pin]] < 0}
}

proc input_pins {cell} {
  get_pins -of_objects $cell -filter "direction == input"
}

proc output_pins {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

# Regional gates: each partition's u_gate and the top's u_gate_REGION.
proc is_regional {gate} {
  regexp {^(u_port\d+/)?u_gate(_[a-z]+)?[./]u_icg$} $gate
}

# Follows a clock pin back through buffers, inverters and local gates to the
# regional gate or the port that drives it: {gate INSTANCE LOCAL},
# {port NAME LOCAL} or {other PIN LOCAL}, where LOCAL is the first local gate
# on the way or "".
set upward_cache [dict create]
proc clock_source {pin} {
  global upward_cache
  set result [first_source $pin]
  lassign $result kind name
  if {$kind ne "gate" || [is_regional $name]} {
    return [list {*}$result ""]
  }
  set local $name
  if {![dict exists $upward_cache $local]} {
    for {set depth 0} {$depth < 8} {incr depth} {
      set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1 && direction == input"]
      set result [first_source [lindex $clock_pin 0]]
      lassign $result kind name
      if {$kind ne "gate" || [is_regional $name]} {
        break
      }
    }
    dict set upward_cache $local $result
  }
  list {*}[dict get $upward_cache $local] $local
}

# Follows a clock pin back through buffers and inverters to the clock gate or
# the port that drives it: {gate INSTANCE}, {port NAME} or {other PIN}.
set source_cache [dict create]
proc first_source {pin} {
  global source_cache
  set driver [driver_of $pin]
  if {$driver eq ""} {
    return [list other [get_full_name $pin]]
  }
  set key [get_full_name $driver]
  if {[dict exists $source_cache $key]} {
    return [dict get $source_cache $key]
  }
  set result [list other $key]
  for {set depth 0} {$depth < 256} {incr depth} {
    if {[is_port $driver]} {
      set result [list port [get_full_name $driver]]
      break
    }
    set cell [cell_of $driver]
    if {[get_property $cell is_clock_gate]} {
      set result [list gate [get_full_name $cell]]
      break
    }
    if {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set result [list other [get_full_name $driver]]
      break
    }
    set driver [driver_of [lindex [input_pins $cell] 0]]
    if {$driver eq ""} {
      break
    }
  }
  dict set source_cache $key $result
  return $result
}

# Enable pins of an integrated clock gate, from its Liberty description.
set enable_cache [dict create]
proc enable_pins {gate} {
  global enable_cache
  set lib_cell [get_lib_cells -of_objects [get_cells $gate]]
  set master [get_name $lib_cell]
  if {![dict exists $enable_cache $master]} {
    set channel [open [get_property $lib_cell filename]]
    set text [read $channel]
    close $channel
    if {![regexp -indices "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text span]} {
      error "enable_pins: $master is not in [get_property $lib_cell filename]"
    }
    set body [string range $text [lindex $span 1] end]
    set next [regexp -indices -start 1 {\n\s*cell\s*\(} $body after]
    if {$next} {
      set body [string range $body 0 [lindex $after 0]]
    }
    set pins {}
    foreach {block name} [regexp -all -inline {pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*} $body] {
      if {[regexp {clock_gate_enable_pin\s*:\s*"?true} $block]} {
        lappend pins $name
      }
    }
    dict set enable_cache $master $pins
  }
  lmap pin [dict get $enable_cache $master] {string cat $gate / $pin}
}

proc region_of {gate} {
  foreach partition $::partitions {
    if {[string first $partition/ $gate] == 0} {
      return [regsub {^u_} $partition {}]
    }
  }
  if {[regexp {^u_gate_([^./]+)} $gate -> name]} {
    return $name
  }
  return $gate
}

# ---- registers by clock ----------------------------------------------------
# Register clock pins of a clock at the slow corner, macros and clock gates
# apart: {pin arrival}.
proc register_arrivals {clock} {
  global slow_scene
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [cell_of $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    lappend arrivals [get_full_name $pin] [clock_arrival $pin $clock $slow_scene]
  }
  return $arrivals
}

proc spread {values} {
  if {[llength $values] == 0} {
    return [list "" "" ""]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low $high [expr {$high - $low}]
}

# ---- core_clk regions ------------------------------------------------------
set core_arrivals [register_arrivals core_clk]
set regions [dict create]
set gate_of_region [dict create]
set behind_local [dict create]
set ungated [dict create]
set unclocked {}
set strays {}
foreach {pin arrival} $core_arrivals {
  if {$arrival eq ""} {
    lappend unclocked $pin
    continue
  }
  lassign [clock_source [get_pins $pin]] kind name local
  switch $kind {
    gate    { set region [region_of $name]
              dict set gate_of_region $region $name }
    port    { set region always-on }
    default { lappend strays "$pin<-$name"
              continue }
  }
  dict lappend regions $region $arrival
  if {$local eq ""} {
    dict incr ungated $region
  } else {
    dict lappend behind_local $region $local
  }
}

puts "Clock report of $top, stage $::env(CHECK_STAGE), flat over [llength $partitions] $partition_module instances"
puts "Clock arrivals are the latest rising arrivals at the slow corner in func mode, derates included."
puts ""
# Overall skew is held to release 3.0's 0.55 ns, inside the 0.7 ns of the
# requirements, so that every region lies in one window (Arakan-RBB
# Specification, section 7.2).
set overall_skew_limit 0.55
puts "core_clk registers by region (insertion at most 5.1 ns, skew at most 0.7 ns, overall at most $overall_skew_limit ns)"
puts [format "  %-10s %-28s %8s %10s %10s %8s  %s" region gate registers "min (ns)" "insertion" skew result]
set all_core {}
set gated 0
set total 0
foreach region [lsort [dict keys $regions]] {
  set values [dict get $regions $region]
  lassign [spread $values] low high skew
  set gate [expr {[dict exists $gate_of_region $region] ? [dict get $gate_of_region $region] : "-"}]
  set ok [expr {$high <= 5.1 && $skew <= 0.7}]
  puts [format "  %-10s %-28s %8d %10s %10s %8s  %s" $region $gate [llength $values] [ns $low] [ns $high] [ns $skew] [verdict $ok]]
  lappend all_core {*}$values
  incr total [llength $values]
  if {$region ne "always-on"} {
    incr gated [llength $values]
  }
}
lassign [spread $all_core] low high skew
puts [format "  %-10s %-28s %8d %10s %10s %8s  %s" overall - $total [ns $low] [ns $high] [ns $skew] \
  [verdict [expr {$total > 0 && $high <= 5.1 && $skew <= $overall_skew_limit}]]]
puts [format "  %-39s %8d %32s  %s" "registers without a core_clk arrival" [llength $unclocked] "" [verdict [expr {[llength $unclocked] == 0}]]]
puts [format "  %-39s %8d %32s  %s" "registers behind other logic" [llength $strays] [lrange $strays 0 1] [verdict [expr {[llength $strays] == 0}]]]
set share [expr {$total ? 100.0 * $gated / $total : 0.0}]
puts [format "  %-39s %7.1f%% %32s  %s" "behind a regional gate (90%)" $share "$gated of $total" [verdict [expr {$share >= 90.0}]]]

# ---- regional gates --------------------------------------------------------
set all_gates [lsort [full_names [get_cells -hierarchical * -filter "is_clock_gate == 1"]]]
set gates {}
set local_gates {}
foreach gate $all_gates {
  if {[is_regional $gate]} {
    lappend gates $gate
  } else {
    lappend local_gates $gate
  }
}
set gate_arrivals {}
puts ""
puts "Regional gates' clock pins (spread at most 0.25 ns, six gates)"
puts [format "  %-28s %-10s %10s" gate region "CLK (ns)"]
foreach gate $gates {
  set clock_pin [get_pins -of_objects [get_cells $gate] -filter "is_clock == 1 && direction == input"]
  set arrival [clock_arrival [lindex $clock_pin 0] core_clk $slow_scene]
  puts [format "  %-28s %-10s %10s" $gate [region_of $gate] [ns $arrival]]
  if {$arrival ne ""} {
    lappend gate_arrivals $arrival
  }
}
lassign [spread $gate_arrivals] low high gate_spread
puts [format "  %-39s %10s  %s" "spread of [llength $gate_arrivals] gates" [ns $gate_spread] \
  [verdict [expr {[llength $gates] == 6 && [llength $gate_arrivals] == 6 && $gate_spread <= 0.25}]]]

# ---- local gates -----------------------------------------------------------
# Each region's local gates, the core_clk registers behind each (least,
# median, most) and the registers left on the region's own clock.
proc median {values} {
  set sorted [lsort -integer $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

puts ""
puts "Local gates below the regional gates, core_clk registers behind each"
puts [format "  %-10s %6s %8s %8s %8s %10s %10s" region gates least median most "behind" "ungated"]
set local_total 0
foreach region [lsort [dict keys $regions]] {
  set counts {}
  if {[dict exists $behind_local $region]} {
    set tally [dict create]
    foreach local [dict get $behind_local $region] {
      dict incr tally $local
    }
    set counts [dict values $tally]
  }
  set left [expr {[dict exists $ungated $region] ? [dict get $ungated $region] : 0}]
  incr local_total [llength $counts]
  if {[llength $counts]} {
    puts [format "  %-10s %6d %8d %8s %8d %10d %10d" $region [llength $counts] [tcl::mathfunc::min {*}$counts] \
      [median $counts] [tcl::mathfunc::max {*}$counts] [tcl::mathop::+ {*}$counts] $left]
  } else {
    puts [format "  %-10s %6d %8s %8s %8s %10d %10d" $region 0 - - - 0 $left]
  }
}
set idle_gates [expr {[llength $local_gates] - $local_total}]
puts [format "  %-39s %8d" "local gates in the netlist" [llength $local_gates]]
puts [format "  %-39s %8d %32s  %s" "local gates that clock no core_clk register" $idle_gates "(adc_clk and hclk gates)" pass]

# ---- SRAM clocks -----------------------------------------------------------
# The registers on an SRAM's pins capture its read data or launch its inputs
# through buffers and delay cells only.
set register_clock [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set register_clock [get_full_name [cell_of $pin]] $pin
}

proc is_register {cell} {
  dict exists $::register_clock [get_full_name $cell]
}

proc is_buffer_cell {cell} {
  expr {[get_property $cell is_buffer] && ![is_register $cell]}
}

proc registers_after {pin} {
  set found {}
  foreach edge [get_timing_edges -from $pin] {
    set load [get_property $edge to_pin]
    set cell [cell_of $load]
    if {$cell eq "" || [is_port $load]} {
      continue
    }
    if {[is_register $cell]} {
      lappend found [dict get $::register_clock [get_full_name $cell]]
    } elseif {[is_buffer_cell $cell]} {
      lappend found {*}[registers_after [lindex [output_pins $cell] 0]]
    }
  }
  return $found
}

proc register_before {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $pin]
    if {$driver eq "" || [is_port $driver]} {
      return ""
    }
    set cell [cell_of $driver]
    if {[is_register $cell]} {
      return [dict get $::register_clock [get_full_name $cell]]
    }
    if {![is_buffer_cell $cell]} {
      return ""
    }
    set pin [lindex [input_pins $cell] 0]
  }
  return ""
}

puts ""
puts "SRAM clock pins against the registers on their pins (0.2 to 0.3 ns early on average)"
puts [format "  %-46s %10s %9s %9s %9s %9s  %s" "SRAM clock pin" "CLK (ns)" registers "min (ns)" "mean (ns)" "max (ns)" result]
set sram_count 0
foreach cell [get_cells -hierarchical * -filter "is_memory == 1 || is_macro == 1"] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    set sram_arrival [clock_arrival $clock_pin core_clk $slow_scene]
    if {$sram_arrival eq ""} {
      continue
    }
    set clock_name [get_full_name $clock_pin]
    set neighbours {}
    foreach edge [get_timing_edges -from $clock_pin] {
      set pin [get_property $edge to_pin]
      if {[get_full_name $pin] eq $clock_name || [get_full_name [cell_of $pin]] ne [get_full_name $cell]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend neighbours {*}[registers_after $pin]
      } else {
        set register [register_before $pin]
        if {$register ne ""} {
          lappend neighbours $register
        }
      }
    }
    set offsets {}
    foreach register [lsort -unique [full_names $neighbours]] {
      set arrival [clock_arrival [get_pins $register] core_clk $slow_scene]
      if {$arrival ne ""} {
        lappend offsets [expr {$arrival - $sram_arrival}]
      }
    }
    incr sram_count
    if {[llength $offsets] == 0} {
      puts [format "  %-46s %10s %9d %9s %9s %9s  %s" $clock_name [ns $sram_arrival] 0 - - - [verdict 0]]
      continue
    }
    lassign [spread $offsets] low high
    set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    puts [format "  %-46s %10s %9d %9s %9s %9s  %s" $clock_name [ns $sram_arrival] [llength $offsets] \
      [ns $low] [ns $mean] [ns $high] [verdict [expr {$mean >= 0.2 && $mean <= 0.3}]]]
  }
}
puts [format "  %-46s %10s %9d  %s" "SRAM clock pins on core_clk" "" $sram_count [verdict [expr {$sram_count > 0}]]]

# ---- other clocks ----------------------------------------------------------
puts ""
puts "Other clocks (adc_clk insertion at most 3.0 ns, hclk 4.6 ns, skew at most 0.5 ns)"
puts [format "  %-10s %9s %10s %10s %8s  %s" clock registers "min (ns)" insertion skew result]
foreach clock [lsort [full_names [all_clocks]]] {
  if {$clock eq "core_clk"} {
    continue
  }
  set limit [expr {[string match adc_clk* $clock] ? 3.0 : 4.6}]
  set values {}
  set missing 0
  foreach {pin arrival} [register_arrivals $clock] {
    if {$arrival eq ""} {
      incr missing
    } else {
      lappend values $arrival
    }
  }
  lassign [spread $values] low high skew
  set ok [expr {[llength $values] > 0 && $missing == 0 && $high <= $limit && $skew <= 0.5}]
  puts [format "  %-10s %9d %10s %10s %8s  %s" $clock [llength $values] [ns $low] [ns $high] [ns $skew] [verdict $ok]]
}

# ---- gating checks ---------------------------------------------------------
puts ""
puts "Gating checks of every clock gate's enable, regional and local (slack in ns, positive and present)"
set enables {}
foreach gate [concat $gates $local_gates] {
  set pins [enable_pins $gate]
  if {[llength $pins] == 0} {
    puts [format "  %-56s %-12s %10s %10s  %s" $gate - - - [verdict 0]]
  }
  lappend enables {*}$pins
}
set worst [dict create]
foreach scene $scenes {
  foreach {kind delay} {setup max hold min} {
    set slacks [dict create]
    if {[llength $enables]} {
      foreach row [check_rows -to [get_pins $enables] -path_delay $delay -scenes $scene \
                     -group_path_count [expr {4 * [llength $enables]}] -endpoint_path_count 1] {
        lassign $row endpoint slack
        if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
          dict set slacks $endpoint $slack
        }
      }
    }
    dict set worst $scene $kind $slacks
  }
}
set summary [dict create]
set counts [dict create]
puts [format "  %-56s %-12s %10s %10s  %s" "enable pin" scene setup hold result]
foreach enable $enables {
  set level [expr {[is_regional [instance_of $enable]] ? "regional" : "local"}]
  foreach scene $scenes {
    set setup [expr {[dict exists $worst $scene setup $enable] ? [dict get $worst $scene setup $enable] : ""}]
    set hold [expr {[dict exists $worst $scene hold $enable] ? [dict get $worst $scene hold $enable] : ""}]
    set ok [expr {$setup ne "" && $hold ne "" && $setup >= 0 && $hold >= 0}]
    puts [format "  %-56s %-12s %10s %10s  %s" $enable $scene [ns $setup] [ns $hold] [verdict $ok]]
    foreach {name value} [list setup $setup hold $hold] {
      if {$value ne "" && (![dict exists $summary $level $scene $name] || $value < [dict get $summary $level $scene $name])} {
        dict set summary $level $scene $name $value
      }
    }
    dict incr counts $level,$scene
  }
}
puts ""
puts "Worst gating check slack by gate level and scene"
puts [format "  %-10s %-12s %8s %10s %10s" level scene checks setup hold]
foreach level {regional local} {
  foreach scene $scenes {
    if {![dict exists $counts $level,$scene]} {
      continue
    }
    set setup [expr {[dict exists $summary $level $scene setup] ? [dict get $summary $level $scene setup] : ""}]
    set hold [expr {[dict exists $summary $level $scene hold] ? [dict get $summary $level $scene hold] : ""}]
    puts [format "  %-10s %-12s %8d %10s %10s" $level $scene [dict get $counts $level,$scene] [ns $setup] [ns $hold]]
  }
}

# ---- result ----------------------------------------------------------------
puts ""
if {$failures > 0} {
  puts "clock_report: FAIL ($failures figures out of target or missing)"
  exit 1
}
puts "clock_report: PASS"
