# ============================================================================
# cts_sram_detach.tcl : take SRAM clock pins off the clock nets
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own.  Their
# core_clk pins are hung on the register tree once it is built instead
# (cts_sram_clock.tcl), so that each clocks 0.2 to 0.3 ns before the
# registers on its pins.  Only core_clk reads are that tight; the report
# queue's read port on hclk has a 20 ns period and stays a sink of its tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set clocks [lmap clock [get_property [get_pins [$inst getName]/$pin] clocks] {get_name $clock}]
    if {"core_clk" ni $clocks} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts_sram_detach: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"
