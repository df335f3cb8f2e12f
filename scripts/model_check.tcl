# ============================================================================
# model_check.tcl : partition model against flat timing at its pins
# ============================================================================

set view $::env(MODEL_CHECK_VIEW)
set dir  $::env(MODEL_CHECK_DIR)

# Worst slack of the paths through some pins in one scene, or "-". A module
# pin that no path crosses is only warned about (STA-3440).
proc worst_through {pins delay scene} {
  with_output_to_variable text {report_checks -through $pins -path_delay $delay -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1 -format end -digits 3 -no_line_splits}
  set worst -
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(\S+) \(([^)]*)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line \
           -> endpoint cell required arrival slack]} {
      if {$worst eq "-" || $slack < $worst} {
        set worst $slack
      }
    } elseif {$line ne "" && ![regexp {^(max|min)_delay/(setup|hold) group |^Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$|^No paths found\.$|^\[WARNING STA-3440\] -through} $line]} {
      error "model_check: unparsed line '$line'"
    }
  }
  return $worst
}

# Pins of each partition instance, grouped by port name. Clock pins are left
# out: the model starts its output paths there, flat timing at the registers.
proc pin_groups {instances} {
  set groups [dict create]
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      set name [string range [get_full_name $pin] [string length $instance/] end]
      set port [regsub {\[\d+\]$} $name {}]
      if {$port in {VDD VSS} || $port in $::env(MODEL_CHECK_SKIP)} {
        continue
      }
      dict lappend groups $instance/$port $pin
    }
  }
  return $groups
}

proc write_table {file scenes groups} {
  set output [open $file w]
  foreach scene $scenes {
    dict for {group pins} $groups {
      puts $output [list $scene $group [worst_through $pins max $scene] [worst_through $pins min $scene]]
    }
  }
  close $output
}

# Full paths through chosen pin groups, for reading a difference that the
# table shows: MODEL_CHECK_PATHS lists groups (u_port0/core_rst_n, say), and
# each view writes the worst setup and hold path through each of them in each
# scene. A group that names no pin fails.
proc write_paths {file scenes groups} {
  if {![info exists ::env(MODEL_CHECK_PATHS)] || [string trim $::env(MODEL_CHECK_PATHS)] eq ""} {
    return
  }
  set output [open $file w]
  foreach group $::env(MODEL_CHECK_PATHS) {
    if {![dict exists $groups $group]} {
      close $output
      error "model_check: no pin group $group"
    }
    set pins [dict get $groups $group]
    foreach scene $scenes {
      foreach delay {max min} {
        puts $output "==== $group, $scene, $delay"
        with_output_to_variable text {report_checks -through $pins -path_delay $delay \
          -scenes $scene -format full_clock_expanded -digits 3 -no_line_splits}
        puts $output $text
      }
    }
  }
  close $output
}

switch $view {
  flat {
    source [file join [file dirname [info script]] flat_view.tcl]
    foreach mode $modes {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    write_table $dir/flat.txt $scenes [pin_groups $partitions]
    write_paths $dir/paths_flat.txt $scenes [pin_groups $partitions]
  }

  model {
    # The top's netlist with each partition linked to its model of the mode.
    set top     $::env(DESIGN_NAME)
    set mode    $::env(MODEL_CHECK_MODE)
    set corners $::env(CORNERS)
    set corner_libs [dict create]
    foreach corner $corners {
      foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $lib
        dict lappend corner_libs $corner $lib
      }
    }
    read_verilog $::env(MODEL_CHECK_NETLIST)
    link_design $top

    set partitions {}
    foreach cell [get_cells *] {
      if {[get_property $cell ref_name] eq $::env(MODEL_CHECK_PARTITION)} {
        lappend partitions [get_full_name $cell]
      }
    }
    if {[llength $partitions] == 0} {
      error "model_check: no $::env(MODEL_CHECK_PARTITION) instance in $top"
    }

    set_mode $mode
    set scenes {}
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
      lappend scenes ${mode}_$corner
    }
    foreach corner $corners {
      read_spef -corner ${mode}_$corner [file join $::env(MODEL_CHECK_PARASITICS) ${top}_$corner.spef]
    }
    set ::clock_tree_built 1
    read_sdc -mode $mode [file join constraints ${top}_$mode.sdc]
    set_propagated_clock [all_clocks]
    write_table $dir/model_$mode.txt $scenes [pin_groups $partitions]
    write_paths $dir/paths_model_$mode.txt $scenes [pin_groups $partitions]
  }

  compare {
    # Every pin group with a path in one view needs one in the other.
    proc read_table {file} {
      if {![file exists $file]} {
        error "model_check: no table $file"
      }
      set input [open $file]
      set rows [dict create]
      foreach line [split [read $input] \n] {
        if {$line eq ""} {
          continue
        }
        if {[llength $line] != 4} {
          error "model_check: unparsed line '$line' in $file"
        }
        lassign $line scene group setup hold
        dict set rows $scene $group [list $setup $hold]
      }
      close $input
      return $rows
    }

    set flat [read_table $dir/flat.txt]
    set model [dict create]
    foreach file [lsort [glob -nocomplain $dir/model_*.txt]] {
      set model [dict merge $model [read_table $file]]
    }
    if {[dict size $model] == 0 || [dict size $flat] == 0} {
      error "model_check: no rows to compare"
    }

    proc difference {model flat} {
      if {$model eq "-" || $flat eq "-"} {
        return -
      }
      format %.3f [expr {$model - $flat}]
    }

    set failures {}
    set output [open $dir/comparison.txt w]
    puts $output "Worst slack through each partition pin group (ns), model against flat"
    puts $output [format "%-12s %-28s %8s %8s %8s  %8s %8s %8s" scene group \
      "setup" "flat" "diff" "hold" "flat" "diff"]
    set summary {}
    foreach scene [lsort [dict keys $flat]] {
      if {![dict exists $model $scene]} {
        lappend failures "$scene: no model timing"
        continue
      }
      dict for {group model_row} [dict get $model $scene] {
        if {![dict exists $flat $scene $group]} {
          lappend failures "$scene $group: no such group in the flat view"
        }
      }
      set worst_setup 0.0
      set worst_hold 0.0
      set setup_group -
      set hold_group -
      dict for {group flat_row} [dict get $flat $scene] {
        if {![dict exists $model $scene $group]} {
          lappend failures "$scene $group: no such group in the model view"
          continue
        }
        lassign [dict get $model $scene $group] model_setup model_hold
        lassign $flat_row flat_setup flat_hold
        foreach {check model_slack flat_slack} [list setup $model_setup $flat_setup hold $model_hold $flat_hold] {
          if {($model_slack eq "-") != ($flat_slack eq "-")} {
            set missing [expr {$model_slack eq "-" ? "model" : "flat"}]
            lappend failures "$scene $group: no $check path in the $missing view"
          }
        }
        set setup_diff [difference $model_setup $flat_setup]
        set hold_diff [difference $model_hold $flat_hold]
        if {$setup_diff ne "-" && abs($setup_diff) > abs($worst_setup)} {
          set worst_setup $setup_diff
          set setup_group $group
        }
        if {$hold_diff ne "-" && abs($hold_diff) > abs($worst_hold)} {
          set worst_hold $hold_diff
          set hold_group $group
        }
        puts $output [format "%-12s %-28s %8s %8s %8s  %8s %8s %8s" $scene $group \
          $model_setup $flat_setup $setup_diff $model_hold $flat_hold $hold_diff]
      }
      lappend summary [format "  %-12s %8.3f  %-28s %8.3f  %s" $scene $worst_setup $setup_group $worst_hold $hold_group]
    }
    puts $output ""
    puts $output "Largest differences, model less flat (ns)"
    puts $output [format "  %-12s %8s  %-28s %8s  %s" scene setup group hold group]
    puts $output [join $summary \n]
    puts $output ""
    foreach failure $failures {
      puts $output "  $failure"
    }
    set verdict [expr {[llength $failures] ? "FAIL ([llength $failures] group checks without a path in one view)" : "PASS"}]
    puts $output "model_check: $verdict"
    close $output
    set input [open $dir/comparison.txt]
    puts -nonewline [read $input]
    close $input
    if {[llength $failures]} {
      exit 1
    }
  }

  default {
    error "model_check: unknown view $view"
  }
}
