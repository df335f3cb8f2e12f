# ============================================================================
# via_resistance.tcl : the kit's cut resistances for estimates and extraction
# ============================================================================

# The platform's wire settings give each via a tenth of the resistance that
# the kit's technology LEF gives (2 against 20 ohms a cut on Via1 to Via4).
# Extraction then priced via-heavy detours far too low: an SRAM data input
# read a slew of 0.14 ns at the fast corner where sign-off, on the LEF's
# values, read 0.40 ns.  Each cut layer takes the LEF's value again.
proc set_kit_via_resistance {} {
  set channel [open $::env(TECH_LEF)]
  set cut_resistance [dict create]
  set layer ""
  set is_cut 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
      set is_cut 0
    } elseif {[regexp {^END } $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set is_cut 1
    } elseif {$layer ne "" && $is_cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set cut_resistance $layer $ohms
    }
  }
  close $channel
  if {[dict size $cut_resistance] == 0} {
    error "via_resistance: no cut layer with a resistance in $::env(TECH_LEF)"
  }

  dict for {name ohms} $cut_resistance {
    set_layer_rc -via $name -resistance [expr {$ohms * 1.0e-3}]
    set tech_layer [[ord::get_db_tech] findLayer $name]
    if {abs([$tech_layer getResistance] - $ohms) > 1.0e-6 * $ohms} {
      $tech_layer setResistance $ohms
    }
  }
}
set_kit_via_resistance
