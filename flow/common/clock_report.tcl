# ============================================================================
# clock_report.tcl : insertion, skew, gate and SRAM clock arrivals
# ============================================================================

source [file join [file dirname [info script]] cts_clock_procs.tcl]

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/$::env(STAGE_NAME)_clock.rpt w]

# ---- registers by clock ---------------------------------------------------------
# Rising clock arrival at every register clock pin, SRAMs and gates left out,
# as insertion and spread for each clock and corner.
puts $report [format "%-10s %-6s %7s %8s %8s %8s %8s" clock corner pins min mean max skew]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  if {$pins eq {}} {
    continue
  }
  foreach scene {slow fast} {
    set times [lmap pin $pins {clock_arrival $pin $scene}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-10s %-6s %7d %8.3f %8.3f %8.3f %8.3f" $name $scene [llength $pins] $low $mean $high [expr {$high - $low}]]
    puts $report $line
    puts "clock_report: $line"
  }
}

# ---- regional gates and partitions ----------------------------------------------
# A partition's arrival counts to its own gate, with the pin-to-gate delay
# that its view gives.
foreach file [lsearch -all -inline -glob [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : ""}] *_clock.tcl] {
  if {[file exists $file]} {
    source $file
  }
}
puts $report ""
puts $report [format "%-40s %8s %8s" "gate clock pin" slow fast]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1" && [regexp {^u_gate(_[a-z]+)?[./]u_icg$} [$inst getName]]} {
    set pin [get_pins [$inst getName]/CLK]
    set extra {0 0}
  } elseif {[info exists ::partition_gate_delay] && $master eq "rx_port"} {
    set pin [get_pins [$inst getName]/core_clk]
    set extra [list $::partition_gate_delay(slow) $::partition_gate_delay(fast)]
  } else {
    continue
  }
  set line [format "%-40s %8.3f %8.3f" [get_full_name $pin] \
              [expr {[clock_arrival $pin slow] + [lindex $extra 0]}] \
              [expr {[clock_arrival $pin fast] + [lindex $extra 1]}]]
  puts $report $line
  puts "clock_report: $line"
}

# ---- SRAM clock pins ---------------------------------------------------------------
puts $report ""
puts $report [format "%-48s %8s %8s %8s %6s" "SRAM clock pin" pin registers offset count]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach port {A B} {
    if {[$inst findITerm ${port}_CLK] eq "NULL" || [[$inst findITerm ${port}_CLK] getNet] eq "NULL"} {
      continue
    }
    set registers [port_registers [$inst getName] $port]
    if {$registers eq {}} {
      continue
    }
    set at   [clock_arrival [get_pins [$inst getName]/${port}_CLK]]
    set mean [register_mean $registers]
    set line [format "%-48s %8.3f %8.3f %8.3f %6d" [$inst getName]/${port}_CLK $at $mean [expr {$mean - $at}] [llength $registers]]
    puts $report $line
    puts "clock_report: $line"
  }
}

puts $report ""
close $report
report_clock_skew -digits 3 >> $::env(REPORTS_DIR)/$::env(STAGE_NAME)_clock.rpt
report_clock_latency -digits 3 >> $::env(REPORTS_DIR)/$::env(STAGE_NAME)_clock.rpt
