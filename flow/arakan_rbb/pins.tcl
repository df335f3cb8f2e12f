# ============================================================================
# pins.tcl : top pins in the front end's order
# ============================================================================

set common_dir [file normalize [file dirname [info script]]/../common]
source $common_dir/pins.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ---- south edge: ports 0 to 3 ---------------------------------------------------
# Each ADC and canceller pin stands right below the partition pin that it
# feeds, so the wire between them is a short vertical stub.
foreach port {0 1 2 3} {
  set inst [$block findInst u_port$port]
  set origin_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  foreach name {adc_clk adc_valid} {
    lappend pairs [list $name$port $name]
  }
  foreach name {adc_data canc_code} width {24 20} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend pairs [list "$name$port\[$bit\]" "$name\[$bit\]"]
    }
  }
  foreach pair $pairs {
    lassign $pair top_pin partition_pin
    set mterm [[$inst getMaster] findMTerm $partition_pin]
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin_line [list $top_pin] south $x 0 Metal4
  }
  unset pairs
}

# ---- south edge: transmit commands and AHB-Lite ---------------------------------
# Under the east column, west to east, so tx_interface and ahb_slave reach
# them without a channel.
set host_pins [port_bits {tx_cmd_data tx_cmd_valid tx_cmd_ready
                          hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata hready
                          hrdata hreadyout hresp}]
set column_x0 [expr {[[[$block findInst u_port3] getBBox] xMax] / double($dbu) + 20.0}]
set column_x1 [expr {$die_width - 20.0}]
set host_pitch [expr {floor(($column_x1 - $column_x0) / [llength $host_pins] / 0.48) * 0.48}]
place_pin_line $host_pins south $column_x0 $host_pitch Metal4

# ---- north edge: clock ------------------------------------------------------------
place_pin_line core_clk north [expr {round($die_width / 2.0 / 0.48) * 0.48}] 0 Metal4

# ---- west edge: reset and test, north of port 0 ----------------------------------
set west_pins [port_bits {core_rst_n scan_en test_mode scan_in scan_out}]
place_pin_line $west_pins west [expr {$die_height - 12.60}] 2.52 Metal3
