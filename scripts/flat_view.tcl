# ============================================================================
# flat_view.tcl : both levels linked flat, one scene per mode and corner
# ============================================================================

set top     $::env(DESIGN_NAME)
set modes   {func shift}
set corners $::env(CORNERS)

foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_view: $name is not set"
  }
}
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST)] {
  if {![file exists $file]} {
    error "flat_view: no netlist $file"
  }
}

# ---- libraries -------------------------------------------------------------
# The partition's own timing views are left out, so that its instances link
# to its netlist and not to the model.
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : {}}]
set corner_libs [dict create]
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[lsearch -exact $partition_views $lib] >= 0} {
      continue
    }
    read_liberty $lib
    dict lappend corner_libs $corner $lib
  }
}

# ---- netlists --------------------------------------------------------------
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design $top

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    lappend partitions [get_full_name $cell]
  }
}
if {[llength $partitions] == 0} {
  error "flat_view: no partition instance in $top"
}
set partition_module [get_property [lindex [get_cells [lindex $partitions 0]] 0] ref_name]

# ---- scenes ----------------------------------------------------------------
foreach mode $modes {
  set_mode $mode
}
set scenes {}
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    lappend scenes ${mode}_$corner
  }
}

# ---- parasitics ------------------------------------------------------------
# Each level has one file for every corner (LEVEL_CORNER.spef) or one for all
# (LEVEL.spef); the partition's is read once for each of its instances.
proc parasitics_file {level corner} {
  foreach name [list ${level}_$corner.spef $level.spef] {
    set file [file join $::env(FLAT_PARASITICS) $name]
    if {[file exists $file]} {
      return $file
    }
  }
  error "flat_view: no parasitics of $level for $corner in $::env(FLAT_PARASITICS)"
}

foreach mode $modes {
  foreach corner $corners {
    read_spef -corner ${mode}_$corner [parasitics_file $top $corner]
    foreach instance $partitions {
      read_spef -corner ${mode}_$corner -path $instance [parasitics_file $partition_module $corner]
    }
  }
}

# Nets of tie cells and nets without loads have no estimate, and no timing.
# Any other net without parasitics stops the run.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ } $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "flat_view: unparsed line '$line'"
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] == 0} {
    continue
  }
  if {![get_property $pin is_port]} {
    set function [get_property [get_property $pin liberty_port] function]
    if {$function eq "0" || $function eq "1"} {
      continue
    }
  }
  lappend unannotated $name
}
if {[llength $unannotated]} {
  error "flat_view: [llength $unannotated] nets have no parasitics, first [lrange $unannotated 0 4]"
}
suppress_message STA 3366

# ---- constraints -----------------------------------------------------------
# The SDC's port budgets count from the mean register clock once the tree is
# built, as in the flow.
set ::clock_tree_built [expr {$::env(FLAT_CLOCK_TREE) eq "1"}]
foreach mode $modes {
  read_sdc -mode $mode [file join constraints ${top}_$mode.sdc]
}

# The partition bounds its own adc_clk and core_clk crossings (FIFO pointers,
# drop count, cap_run) to one core_clk period without clock latency, and the
# top's constraints cannot name them. The same bounds are set here on each
# copy's ADC clock, so the flat view times those crossings as the partition
# does.
foreach mode $modes {
  set_mode $mode
  foreach adc_clock [get_clocks adc_clk*] {
    set_max_delay 7.8 -ignore_clock_latency -from $adc_clock -to [get_clocks core_clk]
    set_max_delay 7.8 -ignore_clock_latency -from [get_clocks core_clk] -to $adc_clock
    set_false_path -hold -from $adc_clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $adc_clock
  }
}

# ---- report procedures ----------------------------------------------------
# Parses report_checks -format end: one row a path, every other line known.
proc check_rows {args} {
  with_output_to_variable text [concat report_checks $args -format end -digits 3 -no_line_splits]
  set rows {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(\S+) \(([^)]*)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line \
           -> endpoint cell required arrival slack]} {
      lappend rows [list $endpoint $slack]
    } elseif {$line eq "" || [regexp {^(max|min)_delay/(setup|hold) group } $line] ||
              [regexp {^Required\s+Actual$} $line] || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line] ||
              [regexp {^-+$} $line] || $line eq "No paths found."} {
      continue
    } else {
      error "check_rows: unparsed line '$line'"
    }
  }
  return $rows
}

# Latest rising arrival of a clock at a pin in one scene, or "" if it has none.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    return $late
  }
  return ""
}
