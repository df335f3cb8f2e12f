# ============================================================================
# cts_clock_procs.tcl : clock arrivals at pins and SRAM port registers
# ============================================================================

# Rising clock arrival at a pin, midway between early and late.
proc clock_arrival {pin {scene slow}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 5 $pin]
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock_arrival: no clock arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2.0}
}

proc is_register {inst} {
  regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

# Registers whose data come from the port's outputs or go to its inputs.
proc port_registers {inst_name port} {
  set outputs {}
  set inputs {}
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match ${port}_* $pin] || $pin eq "${port}_CLK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [get_pins "$inst_name/$pin"]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [get_pins "$inst_name/$pin"]
    }
  }
  set registers {}
  if {$outputs ne {}} {
    foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
      lappend registers [get_full_name $cell]
    }
  }
  if {$inputs ne {}} {
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
      lappend registers [get_full_name $cell]
    }
  }
  set found {}
  foreach name [lsort -unique $registers] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [is_register $inst]} {
      lappend found $name
    }
  }
  return $found
}

proc register_mean {registers {scene slow}} {
  set sum 0.0
  foreach name $registers {
    set sum [expr {$sum + [clock_arrival [get_pins $name/CLK] $scene]}]
  }
  expr {$sum / [llength $registers]}
}
