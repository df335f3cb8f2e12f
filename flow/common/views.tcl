# ============================================================================
# views.tcl : abstract, parasitics and timing views of a block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set name   $::env(DESIGN_NAME)
set step   $::env(VIEW_STEP)
set out    $::env(RESULTS_DIR)
set source $::env(VIEW_SOURCE)

# The stub constraints only mark the clock tree as built. Each step reads the
# parasitics before and after the mode's constraints, because their port
# budgets take the mean register clock and a load set after the parasitics is
# timed wrongly until they are read again.
load_design $source.odb views.sdc
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc corner_spef {corner} {
  file join $::out ${::name}_$corner.spef
}

proc read_mode {mode corners} {
  foreach corner $corners {
    read_spef -corner $corner [corner_spef $corner]
  }
  set ::clock_tree_built 1
  source [file join $::env(VIEW_CONSTRAINTS) ${::name}_$mode.sdc]
  foreach corner $corners {
    read_spef -corner $corner [corner_spef $corner]
  }
  set_propagated_clock [all_clocks]
}

# The writers' stamp line names the layout tool, which the hand-off leaves
# out.
proc drop_stamp {file} {
  set input [open $file]
  set text [read $input]
  close $input
  regsub -all -line {^(#|//|/\*) generated-by: [^\n]*\n} $text {} text
  set output [open $file w]
  puts -nonewline $output $text
  close $output
}

# ---- abstract -------------------------------------------------------------
# Layers up to the block's top routing layer are closed over the whole
# outline. Above it the block has only its supply straps, which are pins, and
# the parent may route there beside them.
proc routing_layers {} {
  set layers {}
  foreach layer [$::tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers $layer
    }
  }
  lsort -command {apply {{a b} {expr {[$a getRoutingLevel] - [$b getRoutingLevel]}}}} $layers
}

proc supply_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc write_abstract {file} {
  write_abstract_lef -bloat_occupied_layers $file.full
  set input [open $file.full]
  set text [read $input]
  close $input
  file delete $file.full

  # supply pins on the top layer of each supply net
  set top_level [[$::tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set supply_pins ""
  set open_boxes {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set boxes [supply_boxes $net]
    set layer ""
    foreach candidate [dict keys $boxes] {
      set level [[$::tech findLayer $candidate] getRoutingLevel]
      if {$layer eq "" || $level > [[$::tech findLayer $layer] getRoutingLevel]} {
        set layer $candidate
      }
    }
    if {$layer eq "" || [[$::tech findLayer $layer] getRoutingLevel] <= $top_level} {
      error "views: supply net [$net getName] has no strap above $::env(MAX_ROUTING_LAYER)"
    }
    dict for {other list} $boxes {
      set level [[$::tech findLayer $other] getRoutingLevel]
      if {$other ne $layer && $level > $top_level} {
        dict lappend open_boxes $other {*}$list
      }
    }
    if {[regexp "\n  PIN [$net getName]\n" $text]} {
      if {![regexp "\n  PIN [$net getName]\n\[^\n\]*\n\[^\n\]*\n    PORT\n      LAYER $layer ;" $text]} {
        error "views: the abstract's pin [$net getName] is not on $layer"
      }
      puts "views: supply pin [$net getName] on $layer as written"
      continue
    }
    puts "views: supply pin [$net getName] added from [llength [dict get $boxes $layer]] straps on $layer"
    set use [expr {[$net getSigType] eq "POWER" ? "POWER" : "GROUND"}]
    append supply_pins "  PIN [$net getName]\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;\n"
    foreach box [dict get $boxes $layer] {
      append supply_pins "        RECT  [join [lmap value $box {microns $value}]] ;\n"
    }
    append supply_pins "    END\n  END [$net getName]\n"
  }

  # obstructions
  set die [$::block getDieArea]
  set outline [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]]
  set obstructions "  OBS\n"
  foreach layer [routing_layers] {
    set layer_name [$layer getName]
    if {[$layer getRoutingLevel] <= $top_level} {
      append obstructions "    LAYER $layer_name ;\n     RECT  $outline ;\n"
    } elseif {[dict exists $open_boxes $layer_name]} {
      append obstructions "    LAYER $layer_name ;\n"
      foreach box [dict get $open_boxes $layer_name] {
        append obstructions "     RECT  [join [lmap value $box {microns $value}]] ;\n"
      }
    }
  }
  append obstructions "  END\n"

  if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$supply_pins$obstructions" text]} {
    error "views: the abstract has no obstruction section"
  }
  set output [open $file w]
  puts -nonewline $output $text
  close $output
}

# ---- extraction -----------------------------------------------------------
# One extraction with the kit's via resistances, scaled to the corners as
# sign-off scales them: capacitance up at slow and down at fast, resistance
# as extracted.
source [file join [file dirname [info script]] corner_parasitics.tcl]

proc write_corner_spefs {raw} {
  foreach corner {slow typ fast} {
    set input [open $raw]
    set output [open [corner_spef $corner] w]
    set header ""
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)$} $line -> unit scale_unit]} {
        set line "*C_UNIT [expr {$unit * [dict get $::corner_capacitance $corner]}] $scale_unit"
        puts $output $line
        set header done
        break
      }
      puts $output $line
    }
    if {$header ne "done"} {
      error "views: no *C_UNIT line in $raw"
    }
    fcopy $input $output
    close $input
    close $output
  }
}

# ---- reset arcs -----------------------------------------------------------
# The model writer labels every check of an input setup or hold. Reset pins
# get recovery and removal, so that the parent times them as such.
proc relabel_resets {file pins} {
  set input [open $file]
  set lines [split [read $input] \n]
  close $input
  foreach pin $pins {
    set start [lsearch -exact $lines "    pin(\"$pin\") \{"]
    if {$start < 0} {
      error "views: no pin $pin in [file tail $file]"
    }
    set depth 0
    set checks 0
    for {set index $start} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      if {[regexp {^(\s*timing_type : )(setup|hold)_(rising|falling);$} $line -> head check edge]} {
        set check [expr {$check eq "setup" ? "recovery" : "removal"}]
        lset lines $index "$head${check}_$edge;"
        incr checks
      }
      incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
      if {$depth == 0} {
        break
      }
    }
    if {$checks == 0} {
      error "views: pin $pin has no check arc in [file tail $file]"
    }
    puts "views: $pin has $checks checks relabelled"
  }
  set output [open $file w]
  puts -nonewline $output [join $lines \n]
  close $output
}

# A reset is relabelled only where every check that it reaches is a recovery
# check, so that no setup check of a data pin is lost. Its paths that end at
# a gate held by case analysis carry no check.
proc check_reset_ends {pin} {
  with_output_to_variable text {report_checks -from [get_ports $pin] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -fields {} -digits 3}
  set recovery [regexp -all {library recovery time} $text]
  set other [regexp -all {library setup time|clock gating setup time|data check setup time} $text]
  puts "views: $pin reaches $recovery recovery checks and $other other checks"
  if {$recovery == 0 || $other > 0} {
    error "views: $pin does not end on asynchronous reset pins alone"
  }
}

# ---- steps ----------------------------------------------------------------
switch $step {
  layout {
    write_abstract $out/$name.lef
    write_verilog $out/$name.v
    drop_stamp $out/$name.lef
    drop_stamp $out/$name.v

    source [file join [file dirname [info script]] via_resistance.tcl]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/$name.spef
    write_corner_spefs $out/$name.spef
    file delete $out/$name.spef
  }

  sdc {
    set mode $::env(VIEW_MODE)
    read_mode $mode $::env(CORNERS)
    write_sdc -digits 4 $out/${name}_$mode.sdc
    drop_stamp $out/${name}_$mode.sdc
  }

  model {
    set mode   $::env(VIEW_MODE)
    set corner $::env(CORNERS)
    read_mode $mode $corner
    set resets $::env(VIEW_RESETS)
    foreach pin $resets {
      if {[get_ports -quiet $pin] eq ""} {
        error "views: no port $pin"
      }
      check_reset_ends $pin
    }

    # The model carries the block's internal clock latency in its arcs, not
    # the source latency of the block's own constraints.
    set_clock_latency -source 0 [all_clocks]
    set lib $out/${name}_${mode}_$corner.lib
    write_timing_model -scene $corner -library_name ${name}_${mode}_$corner $lib
    relabel_resets $lib $resets
    drop_stamp $lib

    # The top balances its trunk to the partition's clock gate, so the delay
    # from the clock pin to the gate's clock pin goes beside the model.
    if {$mode eq "func" && [info exists ::env(VIEW_GATE_CLOCK)] && $::env(VIEW_GATE_CLOCK) ne ""} {
      source [file join [file dirname [info script]] cts_clock_procs.tcl]
      set gates {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [regexp {^u_gate[./]u_icg$} [$inst getName]]} {
          lappend gates [$inst getName]
        }
      }
      if {[llength $gates] != 1} {
        error "views: expected one regional clock gate, found [llength $gates]"
      }
      set delay [expr {[clock_arrival [get_pins [lindex $gates 0]/CLK] $corner] -
                       [clock_arrival [get_ports $::env(VIEW_GATE_CLOCK)] $corner]}]
      # The mean delay from the clock pin to the registers lets the top
      # balance its own regions against the partition's registers.
      set sum 0.0
      set count 0
      foreach pin [all_registers -clock $::env(VIEW_GATE_CLOCK) -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
          continue
        }
        set sum [expr {$sum + [clock_arrival $pin $corner]}]
        incr count
      }
      set register_delay [expr {$sum / $count - [clock_arrival [get_ports $::env(VIEW_GATE_CLOCK)] $corner]}]
      set clock_file [open $out/${name}_${corner}_clock.tcl w]
      puts $clock_file [format "set ::partition_gate_delay(%s) %.4f" $corner $delay]
      puts $clock_file [format "set ::partition_register_delay(%s) %.4f" $corner $register_delay]
      close $clock_file
    }
  }

  default {
    error "views: unknown step $step"
  }
}
