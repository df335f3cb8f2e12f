# ============================================================================
# rx_port.sdc : rx_port clocks, port budgets and crossings
# ============================================================================

source /opt/signoff/sdc.tcl

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps.
proc setup_uncertainty {period} {
    expr {ceil($period * 300.0) / 10000.0}
}

# ---- clocks ---------------------------------------------------------------
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name adc_clk  -period $adc_clk_period  [get_ports adc_clk]

set_clock_uncertainty -setup [setup_uncertainty $core_clk_period] [get_clocks core_clk]
set_clock_uncertainty -setup [setup_uncertainty $adc_clk_period]  [get_clocks adc_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk adc_clk}]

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

# register slave, capture control, result ready
set strip_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* cap_* corr_ready}]
set_input_delay {*}$core_ref -max 3.5 $strip_inputs
set_input_delay {*}$core_ref -min 0.0 $strip_inputs

# register answers, results, status
set strip_outputs [get_ports {reg_ack reg_rdata* corr_valid corr_data* corr_hyp* corr_win* corr_last stat_*}]
set_output_delay {*}$core_ref -max 4.5 $strip_outputs
set_output_delay {*}$core_ref -min 0.0 $strip_outputs

# clock gate enable
set_input_delay {*}$core_ref -max 4.2 [get_ports core_clk_en]
set_input_delay {*}$core_ref -min 0.0 [get_ports core_clk_en]

# canceller codes
set_output_delay {*}$core_ref -max 3.8 [get_ports canc_code*]
set_output_delay {*}$core_ref -min 0.0 [get_ports canc_code*]

# scan chains 0 to 3
set_input_delay  {*}$core_ref -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$core_ref -min 0.0          [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_ref -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_ref -min 0.0          [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# ---- adc_clk interfaces ---------------------------------------------------
set adc_ref [at_mean_arrival adc_clk]

# ADC data, which count from adc_clk at the pin in functional mode, since
# the ADC forwards its clock beside the data
set adc_pin_ref [expr {$adc_timing eq "pin" ? [list -clock adc_clk] : $adc_ref}]
set_input_delay {*}$adc_pin_ref -max 14.0 [get_ports {adc_valid adc_data*}]
set_input_delay {*}$adc_pin_ref -min 1.5  [get_ports {adc_valid adc_data*}]

# scan chain 4
set_input_delay  {*}$adc_ref -max $scan_budget [get_ports {scan_in[4]}]
set_input_delay  {*}$adc_ref -min 0.0          [get_ports {scan_in[4]}]
set_output_delay {*}$adc_ref -max $scan_budget [get_ports {scan_out[4]}]
set_output_delay {*}$adc_ref -min 0.0          [get_ports {scan_out[4]}]

# ---- reset ----------------------------------------------------------------
# core_rst_n is asynchronous and reaches the reset synchronizers (and, in
# shift, every reset pin). Its release is bounded to one core_clk period and
# removal is not checked, because the synchronizers take care of it.
set_max_delay 7.8 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ---- crossings ------------------------------------------------------------
# adc_clk and core_clk are asynchronous. Their paths are the FIFO's Gray
# pointers, its words held stable by those pointers, the drop count and
# cap_run, all into two-flop synchronizers or qualified by them. Each is
# bounded to one core_clk period without clock latency, so that pointer bits
# arrive within a period of each other, and hold is dropped between the
# unrelated edges.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
