# ============================================================================
# flat_timing.tcl : setup and hold of both levels linked flat
# ============================================================================

source [file join [file dirname [info script]] flat_view.tcl]

# Clocks are ideal until the tree is built, as in the flow's own reports.
if {$::clock_tree_built} {
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

proc side_of {endpoint} {
  foreach partition $::partitions {
    if {[string first $partition/ $endpoint] == 0} {
      return partition
    }
  }
  return top
}

puts "Flat timing of $top, stage $::env(CHECK_STAGE), over [llength $partitions] $partition_module instances"
puts "Clocks [expr {$::clock_tree_built ? {propagated} : {ideal, before the tree}}], parasitics from $::env(FLAT_PARASITICS)."
puts ""
puts "Worst slack and failing endpoints (ns), inside the partitions and at the top"
puts [format "  %-12s %-6s %10s %10s %10s %10s  %s" scene check worst failing partition top result]

set failures 0
set worst_paths {}
foreach scene $scenes {
  foreach {check delay} {setup max hold min} {
    set rows [check_rows -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    set failing [check_rows -path_delay $delay -scenes $scene -slack_max -0.0005 \
                   -group_path_count 1000000 -endpoint_path_count 1]
    set slacks [lmap row $rows {lindex $row 1}]
    set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
    set inside 0
    foreach row $failing {
      if {[side_of [lindex $row 0]] eq "partition"} {
        incr inside
      }
    }
    set ok [expr {$worst ne "" && $worst >= 0 && [llength $failing] == 0}]
    if {!$ok} {
      incr failures
      foreach row [lrange [lsort -real -index 1 $failing] 0 2] {
        lappend worst_paths [list $scene $check {*}$row]
      }
    }
    if {$worst ne ""} {
      set worst [format %.3f $worst]
    } else {
      set worst -
    }
    puts [format "  %-12s %-6s %10s %10d %10d %10d  %s" $scene $check $worst [llength $failing] $inside \
      [expr {[llength $failing] - $inside}] [expr {$ok ? "pass" : "FAIL"}]]
  }
}

if {[llength $worst_paths]} {
  puts ""
  puts "Worst failing endpoints"
  foreach path $worst_paths {
    lassign $path scene check endpoint slack
    puts [format "  %-12s %-6s %10.3f  %s" $scene $check $slack $endpoint]
  }
}

puts ""
if {$failures > 0} {
  puts "flat_timing: FAIL ($failures of [expr {2 * [llength $scenes]}] checks)"
  exit 1
}
puts "flat_timing: PASS"
