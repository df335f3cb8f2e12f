# ============================================================================
# arakan_rbb.sdc : arakan_rbb clocks, port budgets and crossings
# ============================================================================

source /opt/signoff/sdc.tcl

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps.
proc setup_uncertainty {period} {
    expr {ceil($period * 300.0) / 10000.0}
}

# ---- clocks ---------------------------------------------------------------
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name hclk     -period $hclk_period     [get_ports hclk]
foreach port {0 1 2 3} {
    create_clock -name adc_clk$port -period $adc_clk_period [get_ports adc_clk$port]
}

set_clock_uncertainty -setup [setup_uncertainty $core_clk_period] [get_clocks core_clk]
set_clock_uncertainty -setup [setup_uncertainty $hclk_period]     [get_clocks hclk]
set_clock_uncertainty -setup [setup_uncertainty $adc_clk_period]  [get_clocks adc_clk*]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---- derates --------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ---- port drivers and loads -----------------------------------------------
# Timing views are written with SKIP_DRIVERS=1, because a view would count
# the driving cell into every arc.
set skip_drivers [expr {[info exists ::env(SKIP_DRIVERS)] && $::env(SKIP_DRIVERS) eq "1"}]
if {!$skip_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Every scan chain has 40% of the core_clk period at each end.
set scan_budget [expr {0.4 * $core_clk_period}]

# ---- core_clk interfaces --------------------------------------------------
set core_ref [at_mean_arrival core_clk]

# canceller codes
set_output_delay {*}$core_ref -max 3.5 [get_ports canc_code*]
set_output_delay {*}$core_ref -min 0.0 [get_ports canc_code*]

# transmit commands
set_input_delay  {*}$core_ref -max 3.9 [get_ports tx_cmd_ready]
set_input_delay  {*}$core_ref -min 0.0 [get_ports tx_cmd_ready]
set_output_delay {*}$core_ref -max 3.9 [get_ports {tx_cmd_data* tx_cmd_valid}]
set_output_delay {*}$core_ref -min 0.0 [get_ports {tx_cmd_data* tx_cmd_valid}]

# scan chains: four per partition, then four of the top's own
set core_scan_in  {}
set core_scan_out {}
foreach bit {0 1 2 3 5 6 7 8 10 11 12 13 15 16 17 18 20 21 22 23} {
    lappend core_scan_in  "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay  {*}$core_ref -max $scan_budget [get_ports $core_scan_in]
set_input_delay  {*}$core_ref -min 0.0          [get_ports $core_scan_in]
set_output_delay {*}$core_ref -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_ref -min 0.0          [get_ports $core_scan_out]

# ---- adc_clk interfaces ---------------------------------------------------
# ADC data count from adc_clkN at the pin in functional mode, since each ADC
# forwards its clock beside its data.
foreach port {0 1 2 3} {
    set adc_ref     [at_mean_arrival adc_clk$port]
    set adc_pin_ref [expr {$adc_timing eq "pin" ? [list -clock adc_clk$port] : $adc_ref}]
    set adc_inputs  [get_ports "adc_valid$port adc_data$port*"]
    set_input_delay {*}$adc_pin_ref -max 14.0 $adc_inputs
    set_input_delay {*}$adc_pin_ref -min 1.5  $adc_inputs

    set bit [expr {5 * $port + 4}]
    set_input_delay  {*}$adc_ref -max $scan_budget [get_ports "scan_in\[$bit\]"]
    set_input_delay  {*}$adc_ref -min 0.0          [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$adc_ref -max $scan_budget [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$adc_ref -min 0.0          [get_ports "scan_out\[$bit\]"]
}

# ---- hclk interfaces ------------------------------------------------------
set host_ref [at_mean_arrival hclk]

# AHB-Lite, hresetn included since it is an ordinary hclk input with
# recovery and removal checks
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$host_ref -max 9.0 $ahb_inputs
set_input_delay {*}$host_ref -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$host_ref -max 10.0 $ahb_outputs
set_output_delay {*}$host_ref -min 0.0  $ahb_outputs

# scan chain 24
set_input_delay  {*}$host_ref -max $scan_budget [get_ports {scan_in[24]}]
set_input_delay  {*}$host_ref -min 0.0          [get_ports {scan_in[24]}]
set_output_delay {*}$host_ref -max $scan_budget [get_ports {scan_out[24]}]
set_output_delay {*}$host_ref -min 0.0          [get_ports {scan_out[24]}]

# ---- reset ----------------------------------------------------------------
# core_rst_n is asynchronous and reaches the reset synchronizers, the hclk
# synchronizer and the partitions (and, in shift, every reset pin). Its
# release is bounded to one core_clk period and removal is not checked,
# because the synchronizers take care of it.
set_max_delay 7.8 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ---- crossings ------------------------------------------------------------
# hclk and core_clk are asynchronous. Their paths are the AHB request and
# answer toggles and the report queue's Gray pointers into two-flop
# synchronizers, and the request and answer fields held stable by the
# toggles. Each is bounded to one core_clk period without clock latency, and
# hold is dropped between the unrelated edges.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
