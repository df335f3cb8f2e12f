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

# Latest rising clock arrival at a pin at the slow corner, as the clock
# report reads it.
proc late_clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 5 $pin]
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "late_clock_arrival: no clock arrival at [get_full_name $pin]: $text"
  }
  return $late
}

# How much earlier an SRAM clock pin is clocked than the mean of the
# registers on its port's pins, by latest arrivals.
proc sram_offset {inst_name pin registers} {
  set sum 0.0
  foreach name $registers {
    set sum [expr {$sum + [late_clock_arrival [get_pins $name/CLK]]}]
  }
  expr {$sum / [llength $registers] - [late_clock_arrival [get_pins $inst_name/$pin]]}
}

proc is_register {inst} {
  regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

# Registers on an SRAM port's pins: those that take its read data or drive
# its inputs through buffers and delay cells only, as the clock report counts
# them. Registers behind other logic are left out, since their paths have
# slack of their own.
proc is_buffer_inst {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc registers_after_net {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 64} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {[is_buffer_inst $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[registers_after_net [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc register_before_net {net depth} {
  if {$net eq "NULL" || $depth > 64} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return [$inst getName]
    }
    if {[is_buffer_inst $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [register_before_net [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return ""
}

proc port_registers {inst_name port} {
  set registers {}
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match ${port}_* $pin] || $pin eq "${port}_CLK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend registers {*}[registers_after_net [$iterm getNet] 0]
    } elseif {[$iterm isInputSignal]} {
      set register [register_before_net [$iterm getNet] 0]
      if {$register ne ""} {
        lappend registers $register
      }
    }
  }
  return [lsort -unique $registers]
}

proc register_mean {registers {scene slow}} {
  set sum 0.0
  foreach name $registers {
    set sum [expr {$sum + [clock_arrival [get_pins $name/CLK] $scene]}]
  }
  expr {$sum / [llength $registers]}
}
