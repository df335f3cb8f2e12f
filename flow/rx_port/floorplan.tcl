# ============================================================================
# floorplan.tcl : port partition scan cells, pins and clock gate
# ============================================================================

set common_dir [file normalize [file dirname [info script]]/../common]
source $common_dir/pins.tcl
source $common_dir/scan_swap.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width  [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# ---- south edge: ADC and canceller ------------------------------------------
# The same order and pitch as the top's pins of one port, which stand right
# below them.
set south_pins [port_bits {adc_clk adc_valid adc_data canc_code}]
set south_pitch 4.80
set south_start [expr {round(($die_width - ([llength $south_pins] - 1) * $south_pitch) / 2.0 / 0.48) * 0.48}]
place_pin_line $south_pins south $south_start $south_pitch Metal4

# ---- north edge: clock, registers, capture, results and status -------------
# core_clk stands at the centre with the clock gate right below it.  Register
# and reset pins lie to its west, the result and capture buses to its east.
# Five tracks apart, since at six the east group ran past the corner of the
# 606.72 um die.
set north_pitch 2.40
set clock_x [expr {round($die_width / 2.0 / 0.48) * 0.48}]
place_pin_line core_clk north $clock_x 0 Metal4

set west_group [port_bits {core_rst_n core_clk_en reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}]
set west_start [expr {$clock_x - 9.60 - [llength $west_group] * $north_pitch}]
place_pin_line $west_group north $west_start $north_pitch Metal4

set east_group [port_bits {corr_valid corr_data corr_hyp corr_win corr_last corr_ready
                           cap_run cap_start cap_stop cap_windows cap_slen_log2 cap_wlen
                           stat_busy stat_adc_stall stat_windows}]
place_pin_line $east_group north [expr {$clock_x + 9.60 + $north_pitch}] $north_pitch Metal4

# ---- west edge: scan ----------------------------------------------------------
set scan_pins [port_bits {scan_en test_mode scan_in scan_out}]
place_pin_line $scan_pins west [expr {$die_height - 30.24}] 2.52 Metal3

# ---- clock gate -------------------------------------------------------------
set clock_net [[$block findBTerm core_clk] getNet]
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [$iterm getInst]
  }
}
if {[llength $gates] != 1} {
  error "floorplan: expected one clock gate on core_clk, found [llength $gates]"
}
lassign [pin_centre core_clk] pin_x pin_y
place_cell_near [lindex $gates 0] $pin_x [expr {$pin_y - 8.0}]
puts "floorplan: clock gate [[lindex $gates 0] getName] placed below core_clk at $pin_x"
